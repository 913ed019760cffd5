Release 1.2: symmetric INT8 saturation in metal on the drain's spare cells
===========================================================================

Run ``release_1_2b``. ``make -k signoff THREADS=10`` ran in a fresh clone of
commit ``fd8925c``, placed beside the project's own checkout so that the
sign-off found the locked limits, with an empty ``build/``. It unpacked
release 1.1's commit ``81dc247`` into ``build/start_1_1`` and ran its own
``make signoff-huia_acc signoff-1_1`` there: release 1.0 at every level,
then release 1.1 and its hand-off, each signed off with its own
configuration and compared with 1.1's ``runs/signoff.csv``. Then, in the
clone itself, it resynthesized the drain, patched release 1.1's routed
drain (``make metal-eco``), signed off the drain, wrote its views, signed
off release 1.1's slice again beside 1.2's RTL, merged the strip's GDS,
wrote the hand-off, signed off the strip and ran the own checks. It took
130 minutes (7,817 s). ``make handoff`` then ran again on its own (289 s),
and after it ``signoff run --release`` at every level, each into
``build/release/CONFIG``. The commits after ``fd8925c`` change documents,
run records and ``tools/`` notes only.

``make -k signoff`` ends with exit status 2, because the own check
``ir-total`` fails (listed below). Every other step passed or ran. The
landing test (``.ci/run``) passed with an empty HOME in 697 s on
``5329613``, the commit that records this run.

The first build of release 1.2, commit ``48de252`` (run ``release_1_2``,
``runs/release_1_2_first.rst``), routed the patch in place, and M4, V3, V4
and M5 changed. This build differs from it in the patch's wiring and in the
hand-off's scan shift check; the RTL, the resynthesized drain, the spares
used and the slices and top are the same.

What changed
------------

From 1.2 a lane clamps to [-127, 127], so 0x80 is never written. The RTL
change is one line of ``drain_lane.sv``. Compared register by register with
the resynthesized drain, release 1.1's routed netlist differs in exactly 36
registers, bit 0 of each lane's byte in the packer's seven slot words, its
skid word and its output word (the sign-off's ``equiv`` on the unpatched
layout, ``runs/release_1_2_first.rst``).

The patch (``doc/plan.rst``, Metal-only fix of release 1.2) sets bit 0 where
bits 7 to 1 read 1000000, on seven spares of the cluster nearest each lane's
result drivers, and drives exactly those 36 registers. Its five steps, from
the clone's logs::

   metal_eco: lane 0: results around (67.74, 35.81), cluster spare_c9 9.78 um away
   metal_eco: lane 1: results around (76.24, 7.73), cluster spare_c3 4.27 um away
   metal_eco: lane 2: results around (81.53, 12.05), cluster spare_c2 11.37 um away
   metal_eco: lane 3: results around (64.85, 68.31), cluster spare_c12 16.85 um away
   metal_eco: the patch drives 36 registers in all
   metal_eco: 120 edits: 60 pins off nets, 32 pins onto routed nets, 28 new nets
   metal_wires: cut 12 nets; shapes removed by layer: M1 60, M2 126, M3 36, V1 60, V2 22
   metal_route: held 28512 nets with 510842 wire shapes as special wiring
   metal_route: routed 60 nets in 2 s
   metal_wires: spliced the wire of 60 nets; shapes added by layer: M1 1.94 um, M2 138.35 um, M3 242.20 um, V1 1.58 um, V2 5.17 um
   metal_finish: 0 wiring faults
   metal_finish: 0 rule markers on the patched layout
   metal_finish: 0 changes of wire above M3
   metal_finish: lane 0 timing through spare_c9_ao22_0/Y: setup 93.3 ps, hold 81.5 ps
   metal_finish: lane 1 timing through spare_c3_ao22_0/Y: setup 179.2 ps, hold 58.6 ps
   metal_finish: lane 2 timing through spare_c2_ao22_0/Y: setup 147.9 ps, hold 78.7 ps
   metal_finish: lane 3 timing through spare_c12_ao22_0/Y: setup 78.4 ps, hold 120.8 ps

The M1 and V1 that the cut removes are the vias onto the moved pins, whose
M1 lies inside the pins, so the GDS's M1 is unchanged (below). The scratch
route ended with 63 router markers, all at the fixed wiring over pins that
the copy takes off its nets; the spliced layout has none (``metal_finish``).
The final DEF and GDS geometry equal those of the same stage in the
project's own checkout.

Three tries came before the kept wiring steps, each in under a minute on the
drain (``runs/runs.csv``):

=============================  ===========================================  ==============================================
Run                            Wiring                                       Result
=============================  ===========================================  ==============================================
``metal_eco_held_pins_on``     scratch copy, branch nets keep their old     the router finds no access to a pin under the
                               pins and wire                                net's own held via and stops
``metal_eco_held_first``       old pins off, each branch to the nearest     148 wiring faults (107 dead ends, 29 overlaps,
                               old piece, wire cut piece by piece           8 ties, 4 opens) and 161 markers on the whole
                                                                            layout; the last step fails, as it must
``metal_eco_held_nodes``       cut by graph to the nodes, branches to a     5 overlaps, one doubled via and one M2 below
                               node                                         its least area
``metal_eco_held``             the splice's joins and the least-area        0 faults and 0 markers
                               patch (kept)
=============================  ===========================================  ==============================================

The start's final DEFs of releases 1.0 and 1.1 equal those of run
``release_1_2`` (and so those of ``release_1_1``) byte for byte at every
level. The strip's ``tool:`` rows were tried again on signoff 1.6d on 1.2's
strip (``try_ir_1_2``): 3.27% and 3.18% as before.

Sign-off
--------

The start, release 1.1 from its own commit: ``record`` passed at every level,
so the start is release 1.1. ``lock`` is not applicable there, since the tree
lies inside the build folder.

==============  ==================================================================
Configuration   Verdict
==============  ==================================================================
acc_slice       SIGNOFF PASS, 28 passed (start)
acc_drain       SIGNOFF PASS, 28 passed (start)
huia_acc        SIGNOFF OPEN, 28 passed, open: ir (start)
acc_slice_1_1   SIGNOFF PASS, 29 passed (start)
acc_drain_1_1   SIGNOFF PASS, 29 passed (start)
huia_acc_1_1    SIGNOFF OPEN, 30 passed, open: ir (start)
acc_drain_1_2   SIGNOFF PASS, 31 passed; ``frozen`` 19 of 19, ``equiv`` 6 of 6,
                ``rtl`` 7 of 7, ``gatesim`` 24 of 24, ``faults`` 1 of 1,
                ``record`` 18 of 18
acc_slice_1_1   SIGNOFF PASS, 30 passed, beside 1.2's RTL
huia_acc_1_2    SIGNOFF OPEN, 31 passed, open: ir (``tool:`` rows); ``frozen`` 26
                of 26, ``rebuilt`` 11 of 11, ``levels`` 2 of 2, ``record`` 19 of 19
==============  ==================================================================

Release bars (``--release``): ``acc_slice_1_1`` SIGNOFF PASS (30 passed),
``acc_drain_1_2`` SIGNOFF PASS (31 passed), ``huia_acc_1_2`` SIGNOFF FAIL on
``ir`` alone (31 passed), because an open ``tool:`` row is a failure under
the bars, as in 1.1. The verdict lines are in ``runs/signoff/``
(``acc_drain_1_2.txt``, ``huia_acc_1_2.txt``, ``acc_slice_1_1_release_1_2.txt``
and ``start_release_1_2.txt``).

Release 1.2 against release 1.1, each level's own sign-off run:

==========  ===============  ===============  ===============  ==============  ===============
Level       Setup (ps)       Hold (ps)        Wire (um)        Cells changed   Nets changed
==========  ===============  ===============  ===============  ==============  ===============
acc_slice   +16.7 / +16.7    +12.9 / +12.9    as 1.1           none            none
acc_drain   +31.3 / +31.3    +9.9 / +10.0     172,434 /        none            68
                                              172,772
huia_acc    +63.7 / +63.7    +4.9 / +4.9      280,040 /        none            0
                                              280,040
==========  ===============  ===============  ===============  ==============  ===============

The drain's ``frozen`` kept ports, placement, base layers, pins, pin order,
outline and clock tree, and the wires, vias and fill of V3 to M9: no cell
added, removed, resized or moved. The 68 changed nets are the patch's 28
new nets, the 32 result nets and the four clusters' eight tie nets. The
strip's ``frozen`` kept every kind, the netlist and base layers included,
and M1 to M9. The drain's hold moved from 9.93 to 10.04 ps, and every other
worst slack is the same to 0.01 ps.

Masks
-----

``make mask-report-1_2`` compares every GDS layer of the drain and of the
strip with release 1.1's (``scripts/mask_changes.py``):

=====================  =====================================================
Layout                 Result
=====================  =====================================================
acc_drain              PASS: 36 layers compared, 4 metal/via layers changed:
                       M2, V1, V2, M3
huia_acc (merged)      PASS: 43 layers compared, the same 4 changed
=====================  =====================================================

Every base layer (well, fin, gate, gate cut, active, local interconnect,
implants, the three threshold-voltage layers, cell boundary), M1, V3 to V8
and M4 to M9 are unchanged, and no instance moved. M2 and M3 carry the
patch's wires, V2 joins them, and V1 holds the vias onto the spares' pins
and the moved drivers'. On release 1.1's drain with ``spare_c0_nand2_0``
moved by one site the report fails (``make test-mask-changes``), and ``make
test-metal-wires`` shows the wiring steps fail where a held layer would
change.

The drain's Liberty views moved by at most +2.41 ps at SS, +0.92 ps at FF
and +1.46 ps at TT, all on the clock-to-output arc of ``spad_data[255]``,
with no arc or pin added or removed (``make lib-compare-1_2``). The strip's
views moved by +2.42, +0.93 and +1.47 ps on the same port. Traced in the
sign-off's SS parasitics: the output register's QN net (``_00674_``) now
runs beside the M3 branch of lane 2's bit 5 (``_06785_``), which couples
0.21 fF to it, and its capacitance rose from 0.45 to 0.59 fF; the views
count coupling to ground.

Own checks on 1.2
-----------------

==========================  =======  ==================================================
Check                       Verdict  Figures
==========================  =======  ==================================================
``flat-timing``             pass     setup +16.6 ps (SS), hold +38.8 ps (SS) and
                                     +5.3 ps (FF), both modes
``port-groups``             pass     18 of 18 groups within 5 ps (at most 2.0 ps)
``clock-report``            ran      level means 620.9 to 631.8 ps (SS), 358.3 to
                                     364.7 ps (FF)
``clock-slew``              pass     worst 63.7, 71.9 and 72.5 ps at SS
``hold-buffers``            ran      2,387 on the top, as in 1.1
``ir-total``                FAIL     4.04% (VDD) and 3.83% (VSS), from the sign-off's
                                     3.27% and 3.18% for the top (listed)
``grid-drop``               pass     0.84% and 0.86% spread
``ir-total-grid``           pass     1.61% and 1.52% against 3%
``scan-shift``              pass     23 chains shift
``x-check``                 pass     RTL and netlists, the drain's of 1.2
``instance-coverage``       pass     at least 98.46% lines and 97.89% branches
``coverage-proofs``         pass     four tie-off proofs, and both open cases fail
``vt-share-final``          pass     SLVT 4.5%, 7.7% and 9.3%
``check-floorplan-*``       pass     0 failed at each level
``spare-check-*``           pass     22, 17 and 14 clusters; the drain's 28 spares in
                                     use named, every other spare and tie net checked
``mask-report-1_2``         pass     above
``lib-compare-1_2``         pass     above
``handoff``                 done     abstract check pass; 84 of 84 slacks of the
                                     standalone constraints within 0.5 ps of flat
                                     timing or their allowance, in both timers and
                                     both modes (8 sessions); 13 budget rows
``view-check``              pass     18 of 18 group checks 0.4 to 3.5 ps and 925 of
                                     925 timed ports 0.35 to 3.74 ps pessimistic
``test-*``                  pass     spare check 7, mask cases 9, mask changes 2,
                                     Liberty 6, metal wiring 5, hand-off 9, top
                                     scripts 15; the view made 3 ps optimistic fails
==========================  =======  ==================================================

The plain OpenSTA in scan shift reads the clock gates' file
(``huia_acc_shift_gates.sdc``, 194 gates) after the mode's constraints and
passes at SS and FF, with 119 register clock pins unclocked, the spare
flops', as in the layout tool. Without the file it fails, which ``make
test-handoff-checks`` passed on in this run; the lines below are that case's
in the project's own checkout on the same views, since the run's own copy
went with ``build/handoff`` when ``make handoff`` ran again. 23,911 of the
28,901 register clock pins then get no rising clock::

   handoff_check: FAIL: sta shift slow design hold: 39.9 ps, flat timing 38.8 ps, 1.1 ps optimistic
   handoff_check: FAIL: sta shift slow core_inputs hold: 90.3 ps, flat timing 67.1 ps, 23.2 ps optimistic
   handoff_check: FAIL: sta shift slow spad_outputs setup: 5586.4 ps, flat timing 5567.7 ps, 18.7 ps optimistic
   handoff_check: FAIL: sta shift slow spad_outputs hold: 211.4 ps, flat timing 206.3 ps, 5.1 ps optimistic

What failed or was not checked
------------------------------

* The strip's drop (``ir``) stays open on its two ``tool:`` rows, and
  ``ir-total`` fails for that reason, as in 1.1.
* The start's sign-off runs judge no lock.
* The wiring steps read the DEF as the layout tool writes it: one segment
  or one via a routing piece. They fail on a path of more than two points,
  but a path that goes on after a via would be read wrongly; the drain has
  none, and this was found by reading the script, not by a test.
* OpenSTA warns once a clock gate (``Warning 1521``) when it reads the gates'
  file, since its 0 differs from the 1 that the ports give; the check lets
  that warning alone through.
