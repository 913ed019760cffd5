==========================
Huia-ACC integration notes
==========================

Huia-ACC is delivered as one hard macro per four-core cluster. It sits
between the cluster's core row, which lies along its north edge, and the
shared scratchpad along its south edge. These notes give what you need to
place it, connect it and time it in the cluster. The ports and their timing
are specified in the interface specification, and the design in the
specification.

Hand-off views
==============

Every view is built from a clean checkout by ``make handoff``, which runs the
whole flow of both levels first if needed. The views are collected in
``build/handoff/``. The text views (the abstract, the timing views, the
constraints, the pin order and the budget table) are also committed in
``views/``, where you can see what changed from one release to the next, and
the strip's sign-off compares each rebuild with them. The figures below are
those of release 1.4, commit ``4522dd0`` (run ``release_1_4``), unless a run
is named. Release 1.4 lays the top out again with its mended fabric reset,
around the partitions of release 1.3. The outline, the pins and their order
and the abstract are unchanged, and the timing views, the constraints'
clock arrivals and the budgets' references moved (``doc/release.rst``,
Release 1.4). Release 1.3 counts the memories' power once (Power, below).
Release 1.2 changed the drain's saturation in metal alone (``doc/release.rst``,
What changed in the hand-off of 1.2).

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
     - Contents
   * - Layout
     - ``huia_acc.gds``
     - the strip with both partitions and every macro merged (the macros'
       cells are empty, since the kit has only their LEF)
   * - Abstract
     - ``huia_acc.lef``
     - outline, signal pins, obstructions on the routing and cut layers, and
       the VDD and VSS pins on the M9 straps where the bumps land: see
       Abstract below
   * - Timing
     - ``huia_acc_slow.lib``, ``huia_acc_fast.lib``, ``huia_acc_typical.lib``
     - timing views at SS, FF and TT, each written in a session of its own
       from the flat netlists, the sign-off's parasitics of that corner and
       constraints without driving cells, with guard bands of 1.5 ps
       (setup, early clock-to-output) and 2.5 ps (hold).
       ``make view-check`` compares them with flat timing: see Timing views
       below
   * - Partitions' views
     - ``acc_slice.lef``, ``acc_drain.lef``, ``LEVEL_slow.lib``,
       ``LEVEL_fast.lib``, ``LEVEL_typical.lib`` for each partition
     - the partitions' abstracts and timing views, written after each
       partition's sign-off run from its parasitics, one corner a session, as
       the strip's layout used them; you need them only to time the strip
       hierarchically
   * - Netlists
     - ``huia_acc.v``, ``acc_slice.v``, ``acc_drain.v``
     - the routed netlists of the three levels, as the sign-off runs wrote
       them and flat timing reads them
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef`` for
       each level
     - the sign-off runs' extracted parasitics of every level, which flat
       timing reads (one set of RC rules serves every corner)
   * - Constraints
     - ``huia_acc_func_slow.sdc``, ``huia_acc_func_fast.sdc``,
       ``huia_acc_shift_slow.sdc``, ``huia_acc_shift_fast.sdc``,
       ``huia_acc_shift_gates.sdc``
     - standalone constraints of each mode at SS and FF, in ps and fF, with
       the registers outside the strip as virtual clocks, and for scan
       shift in a timer that stops the clock at a clock gate whose SE is
       held at 1, a file that holds the 194 gates' SE at 0: see Constraints
       below
   * - Pin order
     - ``huia_acc_pins.csv``
     - every signal pin with its edge, layer and position, checked against
       the DEF: the core groups on the north edge in the cores' pin order,
       the scratchpad port on the south edge, the rest on the west edge
   * - Budgets
     - ``budgets.csv``
     - every port group of the strip and of each partition with its budget
       in each mode and the clock arrival that it counts from
   * - Flat timing
     - ``timing/``
     - flat timing at SS and FF in both modes: the worst paths of each clock
       group (``MODE_CORNER_setup.rpt``, ``_hold.rpt``), the three worst paths
       of each port group (``MODE_CORNER_groups.rpt``) and each group's worst
       slack (``flat_timing_MODE_CORNER.log``)

For flat timing you read the three netlists, link the top and read each
level's parasitics, the partitions' with the instance path of every copy.

Constraints
===========

The constraints in the hand-off need nothing but a timing tool. They are
written from the implementation's constraints in a flat session on the
routed netlists and the sign-off's parasitics (``scripts/handoff_sdc.tcl``),
with every object named and every port delay a number. They hold the clocks,
the on-chip variation, case analysis, drivers and loads, the port delays,
the exceptions with their reasons as comments, propagated clocks for the
strip's own two clocks and the extra 10% derate of the memory models that
flat timing applies.

Every port delay counts from a virtual clock that stands for the registers
outside the strip, one that launches the inputs and one that captures the
outputs for each clock. Their source latencies come from the arrival of the
clock at the top register nearest its mean arrival, the reference of the
port budgets. That register and its arrival are taken at each corner, so
every mode has one file at SS and one at FF. Use the file of the corner that
you time. No file is written for TT. The latencies of run ``release_1_4``:

======================  ===========================  ===============  ===============
Virtual clock           Port delays                  Early SS / FF    Late SS / FF
======================  ===========================  ===============  ===============
``clk_core_launch``     core, scratchpad and scan    584.83 / 335.20  668.93 / 383.09
                        inputs on the core clock
``clk_core_capture``    outputs on the core clock    616.80 / 353.25  636.96 / 365.04
``clk_fabric_launch``   AHB-Lite inputs,             74.14 / 38.52    88.52 / 45.44
                        ``scan_in[22]``
``clk_fabric_capture``  AHB-Lite outputs,            74.14 / 38.52    88.52 / 45.44
                        ``scan_out[22]``
======================  ===========================  ===============  ===============

The launch clocks take the reference arrival as it is, early and late. Flat
timing credits an output path with the clock reconvergence pessimism of the
clock path that its register shares with the reference register, and an
input path with none. A virtual clock has no clock path to credit, so each
capture clock has the least credit of any output path of its clock added to
its early latency and taken off its late one: 32.0 ps at SS (the clock path
up to ``clock_spine_hub``, where the east spine branches off) and 18.1 ps at
FF for the core clock, and none for the fabric clock, one of whose output
paths shares no clock path with the reference register. Flat timing credits
``core0_ready`` and ``core1_ready`` more (37.3 ps each at SS), because their
registers sit on the west clock spine with the reference register, so these
two ports read up to 5.3 ps less slack than in flat timing. Each file states
its arrivals and credits in a comment.

Every input path also takes 2 ps more hold uncertainty than its clock's 8 ps
(``HANDOFF_HOLD_GUARD`` in ``flow/handoff.mk``). The layout tool lowers the
early delay of a gate whose inputs switch together (by 5.4 ps at input B2 of
the AO32 gate in front of ``u_ahb_slave.phase_addr[8]``, for example), and a
plain OpenSTA does not, so OpenSTA read up to 1.5 ps more hold slack than
flat timing at the AHB-Lite inputs at SS without the guard.

``make handoff-sdc-check`` reads the hand-off folder alone (its netlists,
parasitics and constraints, with the kit's cell and memory Liberty) in a new
session of the layout tool and in one of a plain OpenSTA (3.1.0). It fails on
any warning while the hand-off's files are read, on a worst slack of the
design or of a port group more than 0.5 ps above flat timing's, and on one
more than 0.5 ps below it beyond the pessimism that ``HANDOFF_PESSIMISM``
allows: the guard at the input groups and at the design's hold, 1.0 ps at
every hold check for the timers' early delays, and 5.5 ps at SS and 0.5 ps
at FF at ``core{n}_ready`` hold and 5.5 ps at SS at its setup for the
credits above. In the functional mode of run ``release_1_4`` (``make
handoff``) both timers pass, with these differences from flat timing:

==================  =====  ========  ===========  =======  =======  ===========  =======
Group               Check  Flat SS   Layout tool  OpenSTA  Flat FF  Layout tool  OpenSTA
==================  =====  ========  ===========  =======  =======  ===========  =======
design              setup  13.3 ps   0.0          +0.2
design              hold   38.8 ps   0.0          0.0      12.7 ps  -0.5         -0.2
core inputs         setup  89.4 ps   0.0          +0.2
core inputs         hold   73.6 ps   -2.0         -2.2     21.7 ps  -2.0         -1.9
``core{n}_ready``   setup  185.9 ps  -3.9         -4.1
``core{n}_ready``   hold   137.4 ps  0.0          +0.2     66.5 ps  -0.1         -0.1
``spad_ready``      setup  37.5 ps   0.0          +0.1
``spad_ready``      hold   71.1 ps   -2.0         -2.1     19.6 ps  -2.0         -2.0
``spad_*`` outputs  setup  177.0 ps  0.0          -0.2
``spad_*`` outputs  hold   164.8 ps  0.0          0.0      74.0 ps  0.0          0.0
``ahb`` inputs      setup  602.6 ps  0.0          +0.3
``ahb`` inputs      hold   42.7 ps   -2.0         -2.1     14.2 ps  -2.0         -1.7
``ahb`` outputs     setup  616.4 ps  0.0          -0.1
``ahb`` outputs     hold   138.1 ps  -0.8         -0.9     62.4 ps  -0.8         -0.7
==================  =====  ========  ===========  =======  =======  ===========  =======

In the scan shift mode both timers give the same differences at SS and FF,
the plain OpenSTA with the clock gates' file read after the mode's
constraints (below). In run ``release_1_4`` OpenSTA read up to 4.1 ps less
setup slack than flat timing (``core{n}_ready`` at SS) and 2.0 ps less hold
slack at FF, all within the allowance, and no slack more than 0.3 ps above
flat timing's. In both timers 119 of the 28,903 register clock pins, those
of the spare flops, get no clock.

With the clock gates' SE held at 1, as ``scan_en`` and ``test_mode`` hold
it in scan shift, the falling arc of ``ICGx1_ASAP7_75t_R`` whose condition
is ``ENA + !ENA*SE`` is always on, and a plain OpenSTA (3.1.0) then disables
the cell's arc without a condition, the only one that carries the rising
edge. Without more, 23,911 of the 28,901 register clock pins get no rising
clock there and their paths go untimed: at SS OpenSTA read 23.2 ps more
hold slack than flat timing at the core inputs, 18.7 ps more setup slack and
5.1 ps more hold slack at the ``spad_*`` outputs and 1.1 ps more at the
design's hold. ``huia_acc_shift_gates.sdc`` holds the SE pin of each of the
strip's 194 clock gates at 0 instead. The gate's clock arc then times as in
the functional mode, with ENA free, and the clock reaches every register as
in flat timing. Read it after ``huia_acc_shift_slow.sdc`` or
``huia_acc_shift_fast.sdc`` when you time the strip's netlists in scan
shift with such a timer. OpenSTA warns once a gate (``Warning 1521``) that
the file's 0 differs from the 1 that the ports give, which is the file's
purpose; ``make handoff-sdc-check`` lets that warning through and no other.
A timer that passes the edge needs no such file: the layout tool's check
reads the mode's constraints alone.

``make test-handoff-checks`` shows the check fail in both timers on a port
delay 10 ps over its budget, on the late latency of ``clk_core_capture``
lowered to its early one, and on an exception that names a register the
netlist does not have, and in OpenSTA's scan shift mode without the clock
gates' file.

Abstract
========

``huia_acc.lef`` is written from the routed DEF (``scripts/strip_lef.py``).
VDD and VSS are pins on their M9 straps only (84 straps each, 2 um wide on
an 8 um pitch), where the bumps land. M8 carries the horizontal straps that
join them, and is no pin, because you connect only from above M9. The
obstructions cover the whole outline on M1 to M7 and V1 to V7, and on M8 and
V8 only the straps and the via arrays between M8 and M9, so you may route on
M8 between the straps. The file holds no implant, well or other layers and no
date or path, so that a rebuilt copy equals the committed one.

``make abstract-check`` compares the abstract with the routed DEF: every
signal pin on the same layer and rectangle, and so on the same edge, no pin
extra, the supply pins on M9 only, SIZE and ORIGIN equal to the die area, and
obstructions on routing and cut layers alone. Release 1.0's abstract, which
the layout tool wrote, fails it on 44 counts: its supply pins reach from M1
to M9 through about 28,000 vias each, and it obstructs the six threshold
implant layers.

Timing views
============

``make handoff`` writes the strip's timing views one corner a session, from
the routed netlists of all three levels and the sign-off runs' parasitics of
that corner, read as flat timing reads them (``scripts/strip_view.tcl``), and
from the functional constraints without driving cells. Their arcs therefore
run through the partitions' own cells and wires, not through the partitions'
views. The views carry no on-chip variation: your derates apply to them as
to any cell. No port path of the strip leaves a memory, whose extra 10%
derate a view could not carry; the script fails if one does.

Written so, a view still read more slack than flat timing on the layout of
run ``make_signoff_3``, port by port up to 0.7 ps for setup at the inputs,
1.2 ps for hold at the outputs and 1.8 ps for hold at the inputs, and on
release 1.4's top up to 0.8 ps for setup and 1.7 ps for hold at the outputs
(``ahb_hrdata`` at FF), for two reasons. Its pins load your drivers with their whole capacitance at once,
where flat timing sees part of it behind the port wire's resistance, so a
signal reaches the strip later on the view: the clock up to 0.9 ps later
(``ahb`` outputs hold: driver delay 13.5 ps on the view, 12.6 ps flat), and
the data at an input with a long port wire later still (``ahb_hwdata[21]``).
Its arcs are also interpolated between input slews 40 ps apart. A late clock
reads optimistic for setup at the inputs and for hold at the outputs, and
late data for hold at the inputs. Guard bands (``VIEW_GUARD`` and
``VIEW_HOLD_GUARD`` in ``flow/handoff.mk``, ``scripts/view_guard.py``) are
therefore added to the views: 2.0 ps to every setup check and off every
early clock-to-output time, and 2.5 ps to every hold check. The late
clock-to-output times stay as written, since the late clock already makes
them pessimistic. Each view's first line names the guards.

``make view-check`` times the strip twice, with the ports at the clock edge
at the strip's clock port, driven by ``BUFx4_ASAP7_75t_R`` and loaded as the
constraints say: on the strip's view and flat on the extracted layout of all
three levels. It compares each port group's worst slack and each port's own
worst setup and hold slack. On run ``release_1_4`` the view reads less slack
than flat timing on all 18 group checks and at all 925 timed ports (53 ports,
the scan and test ports among them, have no path in the functional mode on
either side):

=========================  ============  =================
Group                      SS setup      SS hold / FF hold
=========================  ============  =================
core inputs                -1.4 ps       -3.5 / -3.2 ps
``core{n}_ready``          -1.6 ps       -1.5 / -1.5 ps
``spad_ready``             -1.6 ps       -3.2 / -3.0 ps
``spad_*`` outputs         -1.8 ps       -2.1 / -1.5 ps
``ahb`` inputs             -2.2 ps       -3.3 / -3.6 ps
``ahb`` outputs            -2.2 ps       -0.5 / -0.3 ps
Every port                 -1.23 to      -0.26 to -3.76 /
                           -3.47 ps      -0.19 to -3.93 ps
=========================  ============  =================

Timing the cluster with the views, you lose at most 3.6 ps on a port group
and 3.93 ps at a port against the layout, and gain nothing that the layout
does not have. The check fails where a view reads more slack than flat
timing or more than 10 ps less; ``make test-view-check`` makes the views 3 ps
optimistic and shows it fail.

What the check leaves out: the 53 untimed ports are the 46 scan data pins,
``scan_en`` and ``test_mode`` (held by case analysis), ``ahb_haddr[1:0]`` and
``ahb_htrans[0]``, which the logic does not read, and the two resets, which
the check's constraints give no input delay, since the strip synchronizes
each reset itself. It drives the ports with ``BUFx4_ASAP7_75t_R``,
and a weaker driver makes the pins' lumped load cost more than measured
here, so run ``make view-check`` with your own drivers in
``scripts/view_check.sdc`` if they are weaker; and it runs in the functional
mode only. The views are functional-mode views: time scan shift with
``huia_acc_shift.sdc`` on the netlists. The views also leave out the
constraints' exceptions that name ``-through`` or ``-to`` (the clock-crossing
bounds and the scan outputs' false setup paths), which can only make them
tighter.

Port budgets
============

``budgets.csv`` holds every port group of the strip and of each partition with
its budget in each mode, as the sign-off configurations give them, its clock
and the arrival of that clock that the budget counts from. A budget is the external delay
that the group may take: an input arrives at most the maximum after the
reference and at least the minimum, and an output leaves the maximum for the
receiver. The strip's references are the clock arrivals at the top register
nearest the mean register arrival of each clock, from flat timing. The
hand-off's constraints carry them as the latencies of the virtual clocks
``CLOCK_launch`` and ``CLOCK_capture``, whose mean is the reference (see
Constraints). A group takes the clock whose virtual clocks its ports' delays
count from, and a group with ports on both clocks has a row for each. A partition's reference is its own mean
register arrival after its clock pin, from its timing view. The table fails
to build where a group's clock has no reference. Flat timing of run
``release_1_4``:

===========  ==========================  =====  ==========  ============  ============  =====================
Level        Ports                       Mode   Clock       Inputs (ps)   Outputs (ps)  Reference (SS / FF)
===========  ==========================  =====  ==========  ============  ============  =====================
huia_acc     ``core*``                   func   clk_core    0 to 420      0 to 420      626.9 / 359.1 ps
huia_acc     ``spad_*``                  func   clk_core    0 to 375      0 to 375      626.9 / 359.1 ps
huia_acc     ``ahb_*``                   func   clk_fabric  0 to 940      0 to 940      81.3 / 42.0 ps
huia_acc     the rest (scan 0 to 21)     func   clk_core    0 to 50%      0 to 50%      626.9 / 359.1 ps
huia_acc     the rest (scan 22)          func   clk_fabric  0 to 50%      0 to 50%      81.3 / 42.0 ps
huia_acc     all                         shift  clk_core    0 to 4000     0 to 4000     626.9 / 359.1 ps
huia_acc     all                         shift  clk_fabric  0 to 4000     0 to 4000     81.3 / 42.0 ps
acc_slice    links, drain, tokens,       func   clk_core    0 to 562      0 to 562      176.3 / 102.7 ps
             slots, ``cfg_*``, reset,                                                   after the clock pin
             scan
acc_slice    the rest                    func   clk_core    0 to 515      0 to 515      176.3 / 102.7 ps
acc_slice    all                         shift  clk_core    0 to 4000     0 to 4000     176.3 / 102.7 ps
acc_drain    grants, requests,           func   clk_core    0 to 562      0 to 562      174.4 / 102.1 ps
             responses, links, table,                                                   after the clock pin
             ``cfg_*``, reset, scan
acc_drain    the rest                    func   clk_core    0 to 469      0 to 469      174.4 / 102.1 ps
acc_drain    all                         shift  clk_core    0 to 4000     0 to 4000     174.4 / 102.1 ps
===========  ==========================  =====  ==========  ============  ============  =====================

The core clock's SS reference is ``u_rsp_station0.out_data[11]$_DFF_P_/CLK``
and its FF reference a layer register. The fabric clock's is
``u_ahb_slave.phase_fresh$_DFFE_PP_/CLK`` at both corners. The file names
every one.

Outline and pins
================

The strip is a rectangle of 675.216 x 112.05 um (6.03:1), with partitions
94.77 um tall. The top routes to M7. M8 and M9 carry
power only, so you may route over the strip on M8 and above only where the
abstract leaves room between the power straps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Order
   * - North
     - ``core0_*`` to ``core3_*``, each group above its slice
     - M5
     - west to east by core, and within a group in the pin order of the core
       above it
   * - South
     - ``spad_*``, below the drain
     - M5
     - in the order of the scratchpad's pins
   * - West
     - ``ahb_*``, ``clk_core``, ``clk_fabric``, ``rst_core_n``,
       ``rst_fabric_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - M4
     - AHB from the north, then clocks and resets, then scan
   * - East
     - none
     -
     -

The position of every pin is in ``huia_acc_pins.csv``. The core groups line
up with the cores' own pins, so that the wires between them run straight
north and south.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - What you drive
   * - ``clk_core``
     - 0.937 ns (1.067 GHz), the clock of the cores and the scratchpad
   * - ``clk_fabric``
     - 1.876 ns (533 MHz), the fabric clock of the AHB-Lite bus, with no
       phase relation to ``clk_core``
   * - ``rst_core_n``
     - asynchronous, active low, at least 16 ns with ``clk_core`` running
   * - ``rst_fabric_n``
     - asynchronous, active low, at least 16 ns with ``clk_fabric`` running

The strip's clock insertion is large, because one spine serves the whole
675 um: every register of the strip, in the partitions and in the top, is
clocked about 628 ps after ``clk_core`` at SS and about 361 ps after it at
FF (mean register arrival, ``make clock-report``, run ``release_1_4``), the
levels' means within 8.5 ps of each other at SS and 5.7 ps at FF. The fabric
clock reaches only the top's 106 registers, about 82 ps after ``clk_fabric``
at SS (71.9 to 93.1 ps) and about 42 ps after it at FF (36.0 to 49.1 ps), by
the same report. The strip's port delays are measured from each
clock's mean arrival, not from the edge at the port.
You must therefore either time the strip from its timing views, which carry
the insertion in their clock-to-output and setup arcs, or balance your clock
tree to the strip's registers by clocking the strip's port that much earlier
than the cores and the scratchpad. If you balance at the port instead, a
scratchpad output launched at about 628 ps misses its 375 ps budget by far.
The same holds for the AHB-Lite port and scan chain 22 with the fabric
clock's 82 ps.

In scan shift both clock ports run at 10 ns (100 MHz) from the tester.
Neither clock is divided or gated at the ports, and the strip synchronizes
each reset itself, so you may release the two resets in either order. After
scan shift, or whenever you reset the core domain, the strip clears its
accumulators in 128 cycles and takes no beat until it has finished and
software has set ``CTRL.ENABLE``. A core reset also clears every register, so
you must program the layer again.

AHB window
==========

The strip occupies a 4 KB window of the cluster's AHB-Lite bus. Your decoder
selects it with ``ahb_hsel`` and passes the low 12 address bits on
``ahb_haddr``. Only word accesses (``ahb_hsize`` = 2) are valid, and every
access takes wait states while it crosses into the core clock. While the core
domain is in reset, accesses end with ERROR.

In a fabric reset in which the strip holds no access (``ahb_hreadyout`` 1),
as at power-up and after scan shift, ``ahb_hready`` must be 1 for at least
one ``clk_fabric`` edge while ``rst_fabric_n`` is low and no access addresses
the strip. An interconnect
that is reset with the strip gives this, because its data-phase select
returns to the default slave. Without it, the strip's reset-less address
flops can keep a random access from power-up.

End slices
==========

The outer links of ``u_slice0`` (west) and ``u_slice3`` (east) are tied off
inside the strip, and you connect nothing to them. A beat that core 0 sends
west, or that core 3 sends east, leaves the strip and is dropped and counted
in ``DROPS``. The reset value of ``EXPECT`` (2, 3, 3, 2) assumes that every
core sends a band's ``done`` to both of its neighbours, which the strip
itself guarantees, so you change it only for a layer in which some core takes no part.

What you must drive
===================

.. list-table::
   :header-rows: 1

   * - Inputs
     - Requirement
   * - ``core{n}_*``
     - from core n on ``clk_core``, arriving 420 ps after the clock at the
       strip's pins at most, driven as by ``BUFx4_ASAP7_75t_R``
   * - ``spad_ready``
     - from the scratchpad on ``clk_core``, 375 ps at most
   * - ``ahb_*``
     - from the bus on ``clk_fabric``, 940 ps at most
   * - ``scan_en``, ``test_mode``
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in[22:0]``
     - from the tester in scan shift, 0 otherwise

The outputs (``core{n}_ready``, ``spad_*``, ``ahb_hreadyout``,
``ahb_hrdata``, ``ahb_hresp``) come from flops, ``ahb_hreadyout`` and
``ahb_hresp`` through one gate that combines two flops, with no path from an
input. They leave you the same share of the cycle: 420 ps for the core ports, 375 ps for the scratchpad and 940 ps
for AHB-Lite, with loads of 5 fF (10 fF on AHB).

Power
=====

Connect VDD and VSS to the strip's M9 straps from bumps on a 40 um pitch,
VDD and VSS alternating in both directions from (20, 17.24) um, each a 16 um
pad over the M9 straps of its rail (``signoff/huia_acc.power.toml`` lists the
feed points). The strip's static IR drop of 3% per rail (2% in its top grid
and 1% in each partition) is counted from the bumps, so any drop above M9
belongs to the cluster.

At the workload (``+test=workload``, functional mode, TT) the strip draws
142.3 mW over 0.0757 mm2, about 1.9 W/mm2, or 203 mA from each rail at 0.7
V (run ``release_1_4``):

===============  ==========  ===========================================
Part             Power (mW)  Of which
===============  ==========  ===========================================
Each slice       31.47       25.18 its eight accumulator macros
Drain            11.80       2.13 its table macro
Top logic        4.63        1.12 clock, 1.29 sequential, 2.21 combinational
Strip            142.30      102.85 the 33 memories
===============  ==========  ===========================================

Each memory counts once, at the specification's estimate: 3 mW for each
accumulator macro (``fakeregfile_128x64``) and 2 mW for the table macro
(``fakeram_256x64``), plus the leakage that the kit's Liberty gives (0.129
mW for either) and the switching of the nets at its pins. The kit's Liberty
also gives an internal energy on every clock edge, accessed or not (5.74 mW
for an accumulator macro at 1.067 GHz, 2.87 mW for the table macro). The
estimate stands for that power, so the sign-off reads the kit's Liberty
without its internal power groups (``make power-views``), and up to release
1.2, which counted both, the strip's figure was 329.2 mW. If you budget the
memories by your own figures, replace the estimates, not the kit's energies,
and add nothing on top of them.

The drops at that power, by the sign-off (run ``release_1_4``):

===========  ======  ======  =====
Level        VDD     VSS     Limit
===========  ======  ======  =====
Each slice   0.77%   0.66%   1%
Drain        0.17%   0.16%   1%
Top grid     1.33%   1.30%   2%
Strip        2.10%   1.95%   3%
===========  ======  ======  =====

The strip's total adds the top grid's drop and the worst partition's
(``make ir-total``). The sign-off's solver loads each partition at one node
in its middle. With each partition drawing along its supply stripes, the
project's own solver reads the top grid at 0.35% on both rails (``make
grid-drop``, ``runs/huia_acc_ir_load.rst``), so the sign-off's figure is the
pessimistic one.

These are static figures at TT and at the workload's average activity. No
dynamic drop, current density or electromigration was analysed (the kit's
technology LEF gives no current limits), and the leakage of the SS and FF
corners was not computed.

Every timing and power figure that includes an accumulator or table macro
rests on the kit's typical-only views of those macros, derated by 10% at SS
and FF, and is an estimate.

Scan
====

The strip has 23 chains, each with its own pin pair on the west edge (46
scan data pins), and each chain stays within one partition and one clock
domain. You shift chains 0 to 21 with ``clk_core`` and chain 22 with
``clk_fabric``, with ``scan_en`` and ``test_mode`` at 1. The longest chain
has 1,407 flops, 14.1 us a pattern at 100 MHz. The chain map and the expected lengths are in the
specification, section Scan structure.
