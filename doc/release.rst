=================
Huia-ACC releases
=================

Huia-ACC is delivered as the main branch of this repository, and a release
is named by the commit whose design it is. Later commits up to the next
release change only documents, run records and the landing test. Each
release's figures come from one run in a clean checkout of its commit,
placed so that the sign-off found the locked limits: ``make -k signoff``,
then ``make handoff``, then the sign-off's release bars (``--release``) on
the release's configuration of every level.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 14 14 18 20

   * - Release
     - Commit
     - Run
     - ``acc_slice``
     - ``acc_drain``
     - ``huia_acc``
     - What changed
   * - 1.0
     - ``13d4e27``
     - ``release_1_0``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF OPEN (``ir``, ``tool:`` rows)
     - first release
   * - 1.1
     - ``81dc247``
     - ``release_1_1``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF OPEN (``ir``, ``tool:`` rows)
     - spare cells at every level; hand-off views that integration can use
       as delivered, committed in ``views/``
   * - 1.2
     - ``fd8925c``
     - ``release_1_2b``
     - SIGNOFF PASS (1.1's slice)
     - SIGNOFF PASS
     - SIGNOFF OPEN (``ir``, ``tool:`` rows)
     - symmetric INT8 saturation, patched in metal on the drain's spare
       cells with V3 to M9 kept; standalone constraints on virtual clocks,
       timed in a plain OpenSTA in both modes
   * - 1.3
     - ``b6bb755``
     - ``release_1_3``
     - SIGNOFF PASS (1.1's slice)
     - SIGNOFF PASS (1.2's drain)
     - SIGNOFF PASS (1.2's strip)
     - each memory's power counted once, at the specification's estimate;
       no cell, wire or mask changed
   * - 1.4
     - ``4522dd0``
     - ``release_1_4``
     - SIGNOFF PASS (1.1's slice)
     - SIGNOFF PASS (1.2's drain)
     - SIGNOFF PASS (1.4's top)
     - the AHB slave takes the fabric reset from its tree register alone
       and keeps an ERROR's second cycle; the top laid out again; flat
       timing fails on nets without parasitics

Release 1.4
===========

Release 1.4 changes the top's RTL in its fabric domain and lays the top out
again around the partitions of release 1.3, which keep every cell, wire and
view. The AHB slave took the output of the fabric reset synchronizer, whose
assertion is asynchronous, into its sequencer and into the register
bridge's load, so a fall of ``rst_fabric_n`` just before a clock edge could
load the bridge's request while some of its held address, direction and
data flops kept the previous access's values. It now takes only the tree
register ``rst_fabric``, which is the synchronous reset of every other flop
of the domain, so each reset synchronizer's output reaches one register
input, the tree register's (51 in release 1.3's synthesized top). An ERROR
that a fabric reset meets in its first cycle now gets its second, as AHB-Lite
requires. The reset rows of the interface specification give the outcome at
each point of an access (``doc/interface.rst``, Fabric reset).

========================  ==================  ==================
Figure                    1.3                 1.4
========================  ==================  ==================
Top setup, SS             +63.7 ps            +13.4 ps
Top hold, FF              +4.9 ps             +14.6 ps
Flat setup, SS            +16.6 ps            +13.3 ps
Flat hold, SS / FF        +38.8 / +5.3 ps     +38.8 / +12.7 ps
Top cell area             1,883.6 um2         1,872.9 um2
Top drop, VDD / VSS       1.33% / 1.29%       1.33% / 1.30%
Strip power               142.19 mW           142.30 mW
Clock spread, SS / FF     10.9 / 6.4 ps       8.5 / 5.7 ps
Fabric clock, SS / FF     120 / 62 ps         82 / 42 ps
SLVT share of the top     9.3%                10.0%
========================  ==================  ==================

The top has two more flops (``phase_first`` and ``finish_q``), 106 on the
fabric clock, and its synthesized netlist 3,611 cells. The layout flow is
release 1.1's, unchanged, in a folder of its own (``build/layout_1_4``) whose
partition folders hold the views, floorplans and GDS of release 1.1's slice
and release 1.2's drain, with the top's thread count pinned at 8. The repair
on the extracted layout found nothing to mend, and the spare stage placed
the top's 14 clusters on the new layout's free sites. The outline, the pins
and their order and the abstract are those of 1.3, and the strip's timing
views, constraints and budgets moved with the new layout (``views/``).

The configuration ``signoff/huia_acc_1_4.toml`` is 1.3's without the
``[frozen]`` table, on the new netlist and layout, with ``[[crossing]]``
reasons that say what each reset reaches. The partitions keep 1.3's
configurations. Two hand-off settings moved with the layout: the strip's
views carry a 2.0 ps guard (1.5 in 1.3) on setup checks and early
clock-to-output times, since the new layout's model read ``ahb_hrdata`` hold
at FF up to 1.7 ps optimistic, and the hand-off constraints' check allows
5.5 ps of pessimism on ``core{n}_ready`` setup at SS, as on its hold
(``doc/integration.rst``, Constraints).

Flat timing fails from 1.4 on where a driven net has no parasitics. On the
strip every driven net has them. The 1,697 drivers without a load that the
annotation report lists are left out: the spare cells' outputs, unused
outputs of other cells (adder carries and unused memory read bits among
them), 79 buffers at the top that the layout flow leaves without a load
(release 1.0's top had the same 79), and the three unread AHB-Lite inputs.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Release bars (``--release``)
   * - acc_slice_1_3
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - acc_drain_1_3
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - huia_acc_1_4
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed

Tests added on release 1.4's design
-----------------------------------

No case of the locked testbench cuts a register read with a core reset. Its
``reset_core``, ``reset_both`` and ``registers`` cases also pass when the
core side of the register bridge loads its read data in every cycle but the
one that completes an access, so that a core reset right after the
acknowledge clears the data before the fabric side takes it, and the read
ends OKAY with 0. ``make core-reset-cases``, in CI and among ``make
signoff``'s own checks, drops ``rst_core_n`` at 170 points of a read of
``SPAD_BASE`` and checks each outcome against the core reset rows
(``doc/interface.rst``, Core reset): on the RTL of ``4522dd0`` 103 reads end
OKAY, each with the register's value, and 67 with ERROR, and the planted
fault fails at 28 points (run ``core_reset_read_1_4``,
``runs/core_reset_read.rst``). The design and every figure above are
``4522dd0``'s.

Open items of 1.4
-----------------

* The 79 buffers without a load at the top serve no function. The layout
  flow has left them since release 1.0, and they stay, since 1.4 mends the
  reset alone.
* No case of the locked testbench reaches a first ERROR cycle that begins
  at the reset's first edge, which the slave withholds; the directed cases
  of ``make fabric-reset-cases`` do, on the RTL only.
* The core reset cases of a register read run on the RTL only.
* The asynchronous assertion into the bridge's load cannot be simulated; the
  sign-off's ``crossings`` check and ``make reset-fanout`` cover it on the
  netlists.

Release 1.3
===========

Release 1.3 changes no cell, wire or mask of release 1.2. It corrects how
the sign-off counts the memories' power. The kit's Liberty of
``fakeregfile_128x64`` gives 1.345 pJ of internal energy on each edge of
``rclk`` and ``wclk``, 5.38 pJ a cycle or 5.74 mW at 1.067 GHz whether the
macro is accessed or not, and that of ``fakeram_256x64`` gives 2.87 mW on
``clk`` in the same way. The sign-off adds ``power.macro_mw``, the
specification's estimate of 3 mW for each accumulator macro and 2 mW for the
table macro, to each instance's Liberty power, so each accumulator macro
counted about 8.9 mW and the table macro about 4.9 mW up to release 1.2.

From 1.3 each configuration names a power view of each memory under
``[[macro]] lib``: the kit's Liberty with the macro's internal power groups
removed and nothing else changed, which ``scripts/power_view.py`` writes into
``build/power_views`` from the kit's file (``make power-views``; the kit's
file is not copied into the repository). ``power.macro_mw`` then gives each
memory's power once, at the specification's figure, and the Liberty adds only
the macro's leakage (0.129 mW for either macro) and the switching of the
nets at its pins. ``make power-view-check``
compares every group, attribute and table of each view with the kit's file
and fails on any difference but the internal power. ``make test-power-view``
shows it failing on a view with one clock-to-output delay 1 ps longer, on one
with a hold arc dropped, and on the kit's file itself.

The layouts, netlists, parasitics and hand-off views are release 1.2's. The
configurations ``signoff/acc_slice_1_3.toml``, ``acc_drain_1_3.toml`` and
``huia_acc_1_3.toml`` are those that signed off release 1.2 (the slice's is
``acc_slice_1_1.toml``) with the power views added, and ``frozen`` judges as
in 1.2. The top's also reads its partitions' power and verdicts from their
1.3 runs. Their differences, as ``diff`` prints them::

   acc_slice_1_1.toml -> acc_slice_1_3.toml
   1c1,3
   < # Accumulation slice, release 1.1: the layout of release 1.0 with spare-cell clusters
   ---
   > # Accumulation slice, release 1.3: release 1.1's configuration, with each memory's power counted once
   > # The power views are the kit's Liberty without its internal power, so that the specification's
   > # estimate under power.macro_mw is the memory's whole power.
   12a15
   > lib = "build/power_views/fakeregfile_128x64.lib"
   17a21
   > lib = "build/power_views/fakeram_256x64.lib"

   acc_drain_1_2.toml -> acc_drain_1_3.toml
   1c1,3
   < # Drain, release 1.2: release 1.1's layout with symmetric saturation patched on its spare cells in metal alone
   ---
   > # Drain, release 1.3: release 1.2's configuration, with each memory's power counted once
   > # The power views are the kit's Liberty without its internal power, so that the specification's
   > # estimate under power.macro_mw is the memory's whole power.
   12a15
   > lib = "build/power_views/fakeram_256x64.lib"
   17a21
   > lib = "build/power_views/fakeregfile_128x64.lib"

   huia_acc_1_2.toml -> huia_acc_1_3.toml
   1c1,2
   < # Strip top, release 1.2: release 1.1's layout on the slices of release 1.1 and the drain of release 1.2
   ---
   > # Strip top, release 1.3: release 1.2's configuration, with each memory's power counted once in the
   > # partitions' own runs of release 1.3
   17c18
   < report = "build/signoff_1_2/acc_slice/report.json"
   ---
   > report = "build/signoff_1_3/acc_slice/report.json"
   24c25
   < report = "build/signoff_1_2/acc_drain/report.json"
   ---
   > report = "build/signoff_1_3/acc_drain/report.json"
   27c28
   < # Memories inside the partitions
   ---
   > # Memories inside the partitions, with their power views
   30a32
   > lib = "build/power_views/fakeregfile_128x64.lib"
   34a37
   > lib = "build/power_views/fakeram_256x64.lib"

The drain's ``[frozen]`` comment of ``acc_drain_1_2.toml`` now says what the
patch holds (the base layers and V3 to M9) and what it changes (M2, V1, V2
and M3), in both drain configurations; its tables are unchanged. From 1.3 the
open items stand in ``tb/pending``, whose locked copy lists ``*``, and
``signoff/pending`` is gone, because the sign-off takes one list.

Every figure below comes from run ``release_1_3`` (``runs/release_1_3.rst``),
in a clean checkout of ``b6bb755``. Release 1.2's figures are those of run
``release_1_2b``.

==============  =============================================  ================================
Level           ``make signoff``                               Release bars (``--release``)
==============  =============================================  ================================
acc_slice_1_3   SIGNOFF PASS, 30 passed                        SIGNOFF PASS
acc_drain_1_3   SIGNOFF PASS, 31 passed                        SIGNOFF PASS
huia_acc_1_3    SIGNOFF PASS, 32 passed                        SIGNOFF PASS
==============  =============================================  ================================

Every level is signed off, the strip for the first time: its static drop is
1.33% (VDD) and 1.29% (VSS) against the top's 2%, and the two ``tool:`` rows
that held it open up to 1.2 are removed. Most of the drop that those rows
put down to the solver's load point came from the memories' power counted
twice. The solver still loads each partition at one node in its middle, and
``make grid-drop`` stays as the cross-check of that load (below).

Power at the workload (``+test=workload`` of the locked testbench, mode
``func``, corner TT), in mW, by kind as the sign-off gives it. The macro
kind of a partition is its memories, and that of the top is its partitions.
Leakage is part of the other kinds.

==========  ========  =======  ==========  =============  =======  ========  =======
Level       Release   Clock    Sequential  Combinational  Macro    Total     Leakage
==========  ========  =======  ==========  =============  =======  ========  =======
acc_slice   1.2       1.38     2.80        2.11           71.20    77.49     1.05
acc_slice   1.3       1.38     2.80        2.11           25.18    31.47     1.05
acc_drain   1.2       1.46     3.78        4.43           5.00     14.67     0.15
acc_drain   1.3       1.46     3.78        4.43           2.13     11.80     0.15
huia_acc    1.2       1.14     1.29        2.09           324.64   329.16    0.03
huia_acc    1.3       1.14     1.29        2.09           137.67   142.19    0.03
==========  ========  =======  ==========  =============  =======  ========  =======

Only the macro kind moves. An accumulator macro now counts 3.15 mW (the
specification's 3 mW, 0.129 mW of leakage and the switching at its pins)
and the table macro 2.13 mW. The strip draws 142.2 mW over 0.0757 mm2, about
1.9 W/mm2, and the workload's energy is 1,014 nJ over 7,133 ns (2,348 nJ in
1.2).

Static IR drop per rail, the sign-off's figure of each level and the own
totals (``make ir-total`` adds the top's figure and the worst partition's):

=========================  ===============  ===============  =========
Figure                     1.2 VDD / VSS    1.3 VDD / VSS    Limit
=========================  ===============  ===============  =========
acc_slice                  0.77% / 0.66%    0.77% / 0.66%    1%
acc_drain                  0.21% / 0.21%    0.17% / 0.16%    1%
huia_acc                   3.27% / 3.18%    1.33% / 1.29%    2%
``ir-total``               4.04% / 3.83%    2.10% / 1.95%    3%
grid-drop, solver's load   3.16% / 3.04%    1.28% / 1.24%
grid-drop, spread load     0.84% / 0.86%    0.35% / 0.35%    2%
``ir-total-grid``          1.61% / 1.52%    1.12% / 1.01%    3%
=========================  ===============  ===============  =========

The slice's drop does not move, because its worst points are the rails of
two clock buffers (``clkbuf_macro_3`` for VDD, ``clkbuf_macro_1`` for VSS)
and not the memories. The drain's worst point moves from the table macro
to a clock leaf buffer. With the sign-off's load ``make grid-drop`` comes
within 3.4% (VDD) and 4.4% (VSS) of the sign-off's top figure, and with each
partition's current spread along its stripes it reads 0.35%: the one-node
load still reads the top's drop about 3.8 times the spread figure, but under
the top's 2% (``make ir-entry``: 89 to 94% of each partition's current
enters the top grid within 20 um of its node).

Timing does not move: every setup and hold slack of every level, mode and
corner in the sign-off's figures equals release 1.2's within 0.01 ps (slice
+16.7 / +12.9 ps, drain +31.3 / +10.0 ps, top +63.7 / +4.9 ps). A power view
is named as one Liberty file, which the sign-off takes as a typical view at
every corner, as it takes the kit's file, so the 10% derate of the macros
applies as before, and its ``sdc`` check passes. Wire length, cells, areas
and the bench's throughput and latency figures equal 1.2's, and ``record``
passed on every level against the 1.3 rows. The hand-off views are 1.2's:
``make handoff`` wrote all 11 text views equal to ``views/`` byte for byte,
and ``rebuilt`` passed.

Open items of 1.3
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Item
     - Figure
     - Cause
   * - Memory figures
     - every slack and power figure through an accumulator or table macro
     - The kit has only typical views of the register files and the RAM,
       derated by 10% at SS and FF, and the memories' power is the
       specification's estimate, so these figures are estimates.
   * - The sign-off's partition load in the top's drop
     - the top's drop read at 1.33% with each partition at one node, 0.35%
       with its current spread along its stripes
     - The solver's one-node load is pessimistic. It passes the limit now,
       so no row is open; ``make grid-drop`` shows the spread figure.
   * - Arbiter wait monitor, scope of the view check, mutant survivors
     - as in 1.1
     - See Open items of 1.1.
   * - 1.0 and 1.1 configurations
     - not in this tree
     - As in 1.2 (Rebuilding).

Release 1.2
===========

Release 1.2 changes the lanes' saturation to symmetric INT8: a result is
clamped to [-127, 127] and 0x80 is never written (``doc/plan.rst``,
Arithmetic of the lanes). The change is one line of ``drain_lane.sv``, made
in release 1.1's routed drain as a metal-only fix on its spare cells
(``doc/plan.rst``, Metal-only fix of release 1.2). The slices are release
1.1's, and the top keeps release 1.1's layout with the patched drain inside
it. The hand-off's constraints count every port delay from virtual clocks
(``doc/integration.rst``, Constraints).

Release 1.2 is commit ``fd8925c``. A first build of it, commit ``48de252``
(run ``release_1_2``, ``runs/release_1_2_first.rst``), routed the patch in place:
the router joined its branches on M4 and M5 trunks, so M4, V3, V4 and M5
changed as well, and the plain OpenSTA was not checked in scan shift.
``fd8925c`` routes the patch on M2 and M3 in a copy of the layout in which
every other wire is held, and adds the clock gates' file for scan shift in
OpenSTA (below). Its RTL, the slices and the top's layout are those of
``48de252``.

Every figure of this section comes from run ``release_1_2b``
(``runs/release_1_2.rst``), in a clean checkout of ``fd8925c``.

==============  =============================================  ================================
Level           ``make signoff``                               Release bars (``--release``)
==============  =============================================  ================================
acc_slice_1_1   SIGNOFF PASS, 30 passed (1.1's slice, again)   SIGNOFF PASS
acc_drain_1_2   SIGNOFF PASS, 31 passed                        SIGNOFF PASS
huia_acc_1_2    SIGNOFF OPEN, 31 passed, open: ir              SIGNOFF FAIL on ir
==============  =============================================  ================================

The drain is signed off with ``frozen`` (ports, placement, base layers, pins,
pin order, outline, clock tree, and V3 to M9), ``equiv`` against the
resynthesized drain, ``rtl`` and the saturation fault all passing, and its
gate-level simulation runs the directed saturation cases on the routed
netlist. The strip is not signed off, for the same reason as in 1.1: its
static drop stays open on two ``tool:`` rows, whose stand-in ``make
grid-drop`` passes (0.84% and 0.86%). Its ``frozen`` kept every kind and M1
to M9 of release 1.1's top, ``rebuilt`` passed on 11 of 11 views and
``levels`` on both partitions. The start's runs of release 1.1 passed
``record`` at every level, and their final DEFs equal those of run
``release_1_1``.

Timing is that of 1.1: setup and hold +16.7 / +12.9 ps in the slice, +31.3 /
+10.0 ps in the drain (+9.9 in 1.1) and +63.7 / +4.9 ps at the top, flat
timing +16.6 ps setup (SS) and +5.3 ps hold (FF). The patch's paths keep at
least 78.4 ps of setup and 58.6 ps of hold slack. ``make mask-report-1_2``
lists M2, M3, V1 and V2 as changed, in the drain and in the merged strip,
and every base layer, M1 and V3 to M9 as unchanged.

What changed in the hand-off of 1.2
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change and reason
   * - ``huia_acc_func_slow.sdc`` and the three others
     - Every port delay counts from a virtual clock, ``CLOCK_launch`` for
       the inputs and ``CLOCK_capture`` for the outputs, whose early and late
       source latencies are the reference register's arrivals, the capture
       clocks' narrowed by the least reconvergence credit of their outputs.
       1.1 gave each delay a ``-reference_pin``, which a plain OpenSTA took
       at its late arrival with no credit, so it read the output groups with
       up to 54.6 ps more slack than flat timing. ``make handoff-sdc-check``
       now times the files in the layout tool and in a plain OpenSTA
       (``doc/integration.rst``, Constraints).
   * - ``huia_acc_shift_gates.sdc``
     - New. It holds the SE pin of the strip's 194 clock gates at 0, for
       scan shift in a timer that passes no rising edge through a clock gate
       whose SE is held at 1. Without it a plain OpenSTA 3.1.0 left 23,911
       of 28,901 register clock pins unclocked in scan shift and read up to
       23.2 ps more slack than flat timing; with it OpenSTA agrees with
       flat timing as in the functional mode.
   * - ``huia_acc_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - Rebuilt on the patched drain. The largest change of any table is
       +2.42 ps at SS, +0.93 ps at FF and +1.47 ps at TT, on the clock to
       ``spad_data[255]`` (``scripts/lib_compare.py`` on ``views/`` of
       ``81dc247`` and ``fd8925c``). The drain's own views move by +2.41,
       +0.92 and +1.46 ps on the same arc (``make lib-compare-1_2``), and no
       arc or pin was added or removed. The output register's net
       (``_00674_``, from ``u_packer.spad_data[255]``'s QN) runs beside the
       new M3 branch of lane 2's bit 5 (``_06785_``), which couples 0.21 fF
       to it; its total capacitance at SS rose from 0.45 to 0.59 fF, which
       the views count to ground.
   * - ``huia_acc.lef``, ``huia_acc_pins.csv``, ``budgets.csv``
     - Unchanged. The patch moves no pin, and the clock arrivals are those
       of 1.1.

Open items of 1.2
-----------------

The open items of 1.1 below stay, but for the standalone constraints in
other tools, which this release mends in both modes.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Item
     - Figure
     - Cause
   * - ``huia_acc_1_2:ir:drop/VDD`` and ``drop/VSS`` (``tool:`` rows)
     - 3.27% and 3.18% against the top's 2%
     - As in 1.1. The rows were run again on signoff 1.6d (runs
       ``try_ir_1_6`` on release 1.1's strip and ``try_ir_1_2`` on 1.2's),
       with the same figures.
   * - Masks changed by the patch
     - M2, M3, V1 and V2
     - The patch's wires lie on M2 and M3, with the vias onto the pins.
       Near cluster ``spare_c12``, lane 3's bit-0 and bit-7 nets run on M4
       and M5 alone, so their branches on M3 are long (23.3 um and 41.0 um
       of M3 added); the timing through the patch covers them.
   * - 1.0 and 1.1 configurations
     - not in this tree
     - They judge 1.1's layouts against 1.1's RTL, so ``make signoff`` runs
       them from 1.1's commit (Rebuilding).

Release 1.1
===========

Release 1.1 is release 1.0's routed layout of every level with spare-cell
clusters (``doc/plan.rst``, Spare cells), and a hand-off that integration can
use as delivered, without the sign-off command's installation. The RTL, the constraints and the layout
of 1.0 are unchanged: ``make signoff`` rebuilds 1.0 at every level with its
own configurations (``signoff/LEVEL.toml``), whose ``record`` check compares
every figure with ``runs/signoff.csv``, and then derives 1.1 from 1.0's
routed databases. Each level of 1.1 has a configuration of its own
(``signoff/LEVEL_1_1.toml``) with the same limits, whose ``frozen`` check
holds it to its 1.0 layout, with the spares and their ties as the only
exception.

Every figure of this section comes from run ``release_1_1``
(``runs/release_1_1.rst``), in a clean checkout of ``81dc247``.

==============  =============================================  ================================
Level           ``make signoff``                               Release bars (``--release``)
==============  =============================================  ================================
acc_slice_1_1   SIGNOFF PASS, 30 passed                        SIGNOFF PASS
acc_drain_1_1   SIGNOFF PASS, 30 passed                        SIGNOFF PASS
huia_acc_1_1    SIGNOFF OPEN, 31 passed, open: ir              SIGNOFF FAIL on ir
==============  =============================================  ================================

Both partitions are signed off. The strip is not, for the same reason as
in 1.0: its static drop stays open on two ``tool:`` rows of
``signoff/pending``, and under the release bars an open ``tool:`` row is a
failure. ``frozen`` passed at every level (330, 255 and 210 cells added,
none moved or removed), ``rebuilt`` passed at the strip (10 of 10 views) and
``levels`` found both partitions' 1.1 runs passed. The 1.0 runs of the same
``make signoff`` passed ``record`` at every level.

The spares left the timing as it was: setup and hold +16.7 / +12.9 ps in the
slice, +31.3 / +9.9 ps in the drain and +63.7 / +4.9 ps at the top, flat
timing +16.6 ps setup (SS) and +5.3 ps hold (FF) in both modes, each equal
to 1.0's within 0.01 ps. Utilization rose from 51.53% to 51.84% in the slice
and from 55.57% to 55.89% in the drain, within the specification's 52% and
56%. The strip's timing views read 0.4 to 3.5 ps pessimistic against flat
timing on every port group and 0.35 to 3.74 ps at every timed port,
optimistic nowhere (``make view-check``).

What changed in the hand-off
----------------------------

The text views that integration reads are committed in ``views/`` from 1.1
on, and the strip's sign-off compares them with the views that each rebuild
writes (``[[rebuilt]]``). From 1.0 to 1.1 they changed as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change and reason
   * - ``huia_acc.lef``
     - Written from the routed DEF (``scripts/strip_lef.py``). The supply
       pins are the M9 straps alone, where the bumps land, and the
       obstructions lie on the routing and cut layers only. 1.0's abstract
       gave each supply pin the whole grid from M1 to M9 (about 28,000 vias
       each) and obstructed the implant layers. 0.26 MB against 4.2 MB.
       ``make abstract-check`` holds the abstract to the DEF.
   * - ``huia_acc_func_slow.sdc`` and the three others of each mode and
       corner
     - New. 1.0 handed over the implementation's constraints, which need the
       sign-off command's installation and pick their reference pins at run
       time. 1.1 writes standalone constraints from the resolved session,
       one file a mode and corner because the reference pin follows each
       corner's arrivals, and ``make handoff-sdc-check`` times the hand-off
       folder alone against flat timing.
   * - ``budgets.csv``
     - Every row names its clock. 1.0 gave the AHB-Lite group the core
       clock's reference (628.6 ps at SS); it counts from the fabric clock's
       (118.9 ps at SS and 61.1 ps at FF).
   * - ``huia_acc_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - Rebuilt from the 1.1 netlists and parasitics. The header names its
       source without a path. Their table values differ from 1.0's by at most 0.69 ps at SS, 0.31 ps at FF and 0.43 ps at TT, because the tie nets' routing moved a few neighbouring wires.
   * - ``huia_acc_pins.csv``
     - Unchanged but for a first line that names its generator. The spares
       add no pin.

The netlists and parasitics in ``build/handoff`` are now the ones that the
sign-off runs wrote and that flat timing reads. 1.0 copied the layout flow's
netlists, which lack some wires of the sign-off's (the drain's
``clknet_*`` and scan output wires) and so do not match the parasitics.

Open items of 1.1
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Item
     - Figure
     - Cause
   * - ``huia_acc_1_1:ir:drop/VDD`` and ``drop/VSS`` (``tool:`` rows)
     - 3.27% (VDD) and 3.18% (VSS) against the top's 2%
     - The sign-off's drop solver loads each hardened partition at one node
       tied to the middle of its supply stripes (``runs/huia_acc_ir_load.rst``).
       ``make grid-drop`` stands in: 0.84% and 0.86% with the current spread
       along the stripes.
   * - ``ir-total`` (own check)
     - 4.04% and 3.83% against 3% a rail
     - It adds the sign-off's top figure to the slice's 0.77% and 0.66%.
       With the top's share from ``make grid-drop`` (``ir-total-grid``) the
       totals are 1.61% and 1.52%.
   * - Standalone constraints in other tools
     - up to 54.6 ps more slack at the outputs in a plain OpenSTA 3.1.0
     - OpenSTA takes an output delay's reference pin at its late arrival with
       no reconvergence credit, where flat timing takes the early arrival and
       credits the shared clock path (``doc/integration.rst``,
       Constraints). The constraints' check runs in flat timing's tool.
   * - Spare flops
     - clock pins tied low
     - A fix that uses a spare flop must connect its clock to a leaf of the
       clock tree as well. The clock-path slew check counts the tied pins
       apart by name.
   * - Memory figures
     - every slack and power figure through an accumulator or table macro
     - The kit has only typical views of the register files and the RAM;
       they are derated by 10% at SS and FF, and the figures are estimates.
   * - Arbiter wait monitor
     - not judged by the sign-off's bench, gate-level and mutant runs
     - ``tb/bank_wait_monitor.sv`` runs in ``make bench`` only
       (``runs/verification_3.rst``).
   * - Scope of the view check
     - functional mode, ports driven by ``BUFx4``
     - The check does not time scan shift, nor weaker drivers
       (``doc/integration.rst``, Timing views).
   * - Mutant survivors
     - listed in ``runs/verification_1.rst`` and ``runs/verification_2.rst``
     - the bars (26 of 30, 14 of 20) are met at every level.

Rebuilding
==========

Any commit of main from 1.4's on builds release 1.4. From a clean clone with
the repository's history (release 1.1 is rebuilt from its own commit),
placed so that the sign-off finds its locked limits beside it:

.. code-block:: sh

   make -k signoff THREADS=10      # release 1.1 from 81dc247, the drain's patch, the partitions of 1.3, the top of 1.4, its hand-off and the own checks

``make signoff`` first unpacks release 1.1's commit (``git archive
81dc247``) into ``build/start_1_1`` and runs its own ``make signoff-huia_acc
signoff-1_1`` there at 10 threads, the count of release 1.1's run. That tree
builds into this build folder, at the paths its configurations name: release
1.0 at every level into ``build/layout/LEVEL`` and ``build/signoff/LEVEL``,
then release 1.1 into ``build/layout/LEVEL/release_1_1`` and
``build/signoff_1_1/LEVEL``, its hand-off into ``build/handoff``. Its
sign-off runs read 1.1's own configurations and ``runs/signoff.csv``, whose
``record`` check then shows that the start is release 1.1. Their ``lock``
check has nothing to compare there, since the tree lies inside the build
folder, and release 1.1's own run judged it. None of the later sources takes
part in the start.

The partitions of release 1.3 then follow in this tree: the memories' power
views (``build/power_views``), the resynthesized drain (``build/synth_1_2``),
release 1.2's patch (``make metal-eco``) into
``build/layout/acc_drain/release_1_2``, the drain's sign-off into
``build/signoff_1_3/acc_drain`` and the drain's views from its parasitics,
and the slice of 1.1 signed off beside the RTL (``build/signoff_1_3/acc_slice``).
The top of release 1.4 is synthesized into ``build/synth_1_4``, laid out in
``build/layout_1_4`` (``make layout-1_4``) and copied to
``build/layout/huia_acc/release_1_4``, then come the strip's parasitics, the
hand-off and the strip's sign-off into ``build/signoff_1_4/huia_acc``, beside
links to the partitions' runs of 1.3. The own checks read release 1.4
(``RELEASE=1_4``, the default). The layout steps are deterministic with
their thread counts pinned (10 for the start, 4 for the patch, 8 for the
top of 1.4), so a rebuild gives the same figures.

The configurations of 1.2 and 1.3 stay in the tree, but release 1.3's strip,
which kept release 1.1's top whole, is no longer built by ``make signoff``.
To rebuild release 1.3 as it was delivered, check out ``b6bb755`` and run the
commands of Rebuilding in its own ``doc/release.rst``, and for release 1.2
``fd8925c``; for release 1.1 or 1.0, check out its commit and run the
commands of ``runs/release_1_1.rst`` or ``runs/release_1_0.rst``.

Release 1.0
===========

Release 1.0 is the design of commit ``13d4e27`` (run ``release_1_0``,
``runs/release_1_0.rst``). Both partitions passed the sign-off and its
release bars. The strip's run ended SIGNOFF OPEN on its static drop alone,
3.27% (VDD) and 3.18% (VSS) against the top's 2%, on two ``tool:`` rows of
``signoff/pending``, and failed the release bars on ``ir`` for that reason.
Its timing on the extracted layout: setup +63.7 ps and hold +4.9 ps at the
top on the partitions' views, slices +16.7 / +12.9 ps, drain +31.3 / +9.9
ps, flat timing +16.6 ps setup (SS) and +5.3 ps hold (FF).

After 1.1
=========

A change comes either as an ECO on the last release's routed databases,
written as a variant of its own beside the flow's results and signed off by
a configuration of its own with a ``[frozen]`` table, or as a new variant of
the design, never as an edit of an earlier release's configuration. A logic
fix should use the spare cells and change the metal layers alone, so that
its ``frozen`` table can keep ``base_layers``.
