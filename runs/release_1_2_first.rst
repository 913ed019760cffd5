Release 1.2, first build: symmetric INT8 saturation in metal on the drain's spare cells
=======================================================================================

This is the record of the first build of release 1.2, commit ``48de252``.
Commit ``fd8925c`` replaced it: its patch keeps M4, V3, V4 and M5 as well,
and the hand-off's check times scan shift in the plain OpenSTA too. The
release's own record is ``runs/release_1_2.rst`` (run ``release_1_2b``).
The verdict lines of this run in ``runs/signoff/`` were replaced by those of
``release_1_2b``; the commit history holds them.

Run ``release_1_2``. ``make -k signoff THREADS=10`` ran in a fresh clone of
commit ``48de252``, placed beside the project's own checkout so that the
sign-off found the locked limits, with an empty ``build/``. It unpacked
release 1.1's commit ``81dc247`` into ``build/start_1_1`` and ran its own
``make signoff-huia_acc signoff-1_1`` there: release 1.0 at every level,
then release 1.1 and its hand-off, each signed off with its own
configuration and compared with 1.1's ``runs/signoff.csv``. Then, in the
clone itself, it resynthesized the drain, patched release 1.1's routed
drain (``make metal-eco``), signed off the drain, wrote its views, signed
off release 1.1's slice again beside 1.2's RTL, merged the strip's GDS,
wrote the hand-off, signed off the strip and ran the own checks. It took
121 minutes (7,283 s). ``make handoff`` then ran again on its own (153 s),
and after it ``signoff run --release`` at every level, each into
``build/release/CONFIG``. The commits after ``48de252`` change the spare-cell
picture script, documents and run records only.

``make -k signoff`` ends with exit status 2, because the own check
``ir-total`` fails (listed below). Every other step passed or ran.

The figures that ``record`` compares with were written to
``runs/signoff.csv`` by runs of the same steps in the project's own checkout
with ``--record`` (``release_1_2_record`` in ``runs/runs.csv``). Their
verdicts were the same, but for the strip's first try, which failed
``frozen`` and ``levels`` (below), and every figure of this record equals
them.

What changed
------------

From 1.2 a lane clamps to [-127, 127], so 0x80 is never written. The RTL
change is one line of ``drain_lane.sv``. Compared register by register with
the resynthesized drain, release 1.1's routed netlist differs in exactly 36
registers, bit 0 of each lane's byte in the packer's seven slot words, its
skid word and its output word (the sign-off's ``equiv`` on the unpatched
layout)::

   FAIL  equiv        5 of 6 items passed, 31 s
           fail registers: 36 of 5198 registers' next states differ from the synthesised netlist:
           u_packer.g_words.g_slot[0].word[0], u_packer.g_words.g_slot[0].word[16], ...

The patch (``flow/scripts/metal_eco.tcl``, ``doc/plan.rst``, Metal-only fix
of release 1.2) sets bit 0 where bits 7 to 1 read 1000000, on seven spares
of the cluster nearest each lane's result drivers, and drives exactly those
36 registers::

   metal_eco: lane 0: results around (67.74, 35.81), cluster spare_c9 9.78 um away
   metal_eco: lane 1: results around (76.24, 7.73), cluster spare_c3 4.27 um away
   metal_eco: lane 2: results around (81.53, 12.05), cluster spare_c2 11.37 um away
   metal_eco: lane 3: results around (64.85, 68.31), cluster spare_c12 16.85 um away
   metal_eco: the patch drives 36 registers in all
   metal_eco: 0 wiring faults
   metal_eco: lane 0 timing through spare_c9_ao22_0/Y: setup 98.7 ps, hold 79.0 ps
   metal_eco: lane 1 timing through spare_c3_ao22_0/Y: setup 184.0 ps, hold 57.9 ps
   metal_eco: lane 2 timing through spare_c2_ao22_0/Y: setup 174.6 ps, hold 71.0 ps
   metal_eco: lane 3 timing through spare_c12_ao22_0/Y: setup 163.1 ps, hold 91.7 ps

The strip's first sign-off in the project's checkout failed two checks that
the final flow mends. ``frozen`` could not run, because the strip's DEF was a
byte copy of 1.1's (``frozen.start is the final layout itself``). The strip
stage now writes the DEF again from 1.1's database, and ``frozen`` compares
the two layouts (26 of 26). ``levels`` failed on the slice, whose 1.1 report
was older than ``drain_lane.sv``, which the slice's testbench holds. The
slice is now signed off again beside 1.2's RTL with its 1.1 configuration.

Four ways of routing the patch were tried on the drain before this run,
each in a few minutes, to keep the result nets' upper wires:

=================================  ===========================================  ==============================================
Run                                Routing of the patch                          Result
=================================  ===========================================  ==============================================
``metal_eco_layer_range``          layer range M2-M3 on every touched net        every result net routed anew on M2 and M3;
                                                                                their M4 to M6 wires removed
``metal_eco_free_layers``          no layer range                                old wires kept, branches on M2 to M6 (M6 on
                                                                                two nets)
``metal_eco_global_route_layers``  global route on M2-M3, result nets free       old wires kept but two, branches on M2 and M3
                                   (the flow's)                                  joined by vias from M4 and M5 trunks
``metal_eco_first_nets``           the same with the result nets routed first    as the last, and M6 on one net
=================================  ===========================================  ==============================================

The start's final DEFs of release 1.1 equal those of run ``release_1_1``
byte for byte at every level, and so do those of a trial of the start in
another clone at 8 threads (``release_1_2_start_trial``), whose verdicts were
the same. The strip's ``tool:`` rows were
tried again on signoff 1.6d on release 1.1's strip (``try_ir_1_6``): 3.27%
and 3.18% as before.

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
acc_drain_1_2   SIGNOFF PASS, 31 passed; ``frozen`` 15 of 15, ``equiv`` 6 of 6,
                ``rtl`` 7 of 7, ``gatesim`` 24 of 24, ``faults`` 1 of 1
acc_slice_1_1   SIGNOFF PASS, 30 passed, beside 1.2's RTL
huia_acc_1_2    SIGNOFF OPEN, 31 passed, open: ir (``tool:`` rows); ``frozen`` 26
                of 26, ``rebuilt`` 10 of 10, ``levels`` 2 of 2
==============  ==================================================================

Release bars (``--release``): ``acc_slice_1_1`` SIGNOFF PASS (30 passed),
``acc_drain_1_2`` SIGNOFF PASS (31 passed), ``huia_acc_1_2`` SIGNOFF FAIL on
``ir`` alone (31 passed), because an open ``tool:`` row is a failure under
the bars, as in 1.1. The verdict lines are in ``runs/signoff/``
(``acc_drain_1_2.txt``, ``huia_acc_1_2.txt``, ``acc_slice_1_1_release_1_2.txt``
and ``start_release_1_2.txt``).

Release 1.2 against release 1.1, each level's own sign-off run:

==========  ===============  ===============  ===============  ==============  ===============
Level       Setup (ps)       Hold (ps)        Wire (um)        Cells changed   Nets rerouted
==========  ===============  ===============  ===============  ==============  ===============
acc_slice   +16.7 / +16.7    +12.9 / +12.9    as 1.1           none            none
acc_drain   +31.3 / +31.3    +9.9 / +10.0     172,434 /        none            68
                                              172,667
huia_acc    +63.7 / +63.7    +4.9 / +4.9      280,040 /        none            0
                                              280,040
==========  ===============  ===============  ===============  ==============  ===============

The drain's ``frozen`` kept ports, placement, base layers, pins, pin order,
outline and clock tree, and the wires, vias and fill of V5 to M9: no cell
added, removed, resized or moved. The 68 rerouted nets are the patch's 28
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
acc_drain              PASS: 36 layers compared, 8 metal/via layers changed:
                       M2, V1, V2, M3, V3, M4, V4, M5
huia_acc (merged)      PASS: 43 layers compared, the same 8 changed
=====================  =====================================================

Every base layer (well, fin, gate, gate cut, active, local interconnect,
implants, the three threshold-voltage layers, cell boundary) and M1, V5 to
V8 and M6 to M9 are unchanged, and no instance moved. On release 1.1's drain
with ``spare_c0_nand2_0`` moved by one site the report fails (``make
test-mask-changes``)::

   mask_changes: FAIL: top cell instances differ: 1 removed, 1 added: spare_c0_nand2_0 (NAND2x1_ASAP7_75t_R) moved from r0 43.47,1.08 to r0 43.524,1.08

The drain's Liberty views moved by at most +4.07 ps at SS, +1.57 ps at FF
and +2.39 ps at TT, all on the clock-to-output arc of ``spad_data[255]``,
with no arc or pin added or removed (``make lib-compare-1_2``). The strip's
views moved by +4.08, +1.57 and +2.39 ps on the same port.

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
``handoff``                 done     abstract check pass; 42 of 42 slacks of the
                                     standalone constraints within 0.5 ps of flat
                                     timing or their allowance in both timers (plain
                                     OpenSTA in the functional mode); 13 budget rows
``view-check``              pass     18 of 18 group checks 0.4 to 3.5 ps and 925 of
                                     925 timed ports 0.35 to 3.74 ps pessimistic
``test-*``                  pass     spare check 7, mask cases 9, mask changes 2,
                                     Liberty 6, hand-off 8, top scripts 15; the view
                                     made 3 ps optimistic fails 15 of 18 groups and
                                     2,464 port checks
==========================  =======  ==================================================

The plain OpenSTA on the scan shift mode, run on its own
(``make handoff-sdc-check HANDOFF_CHECK_TIMERS=sta HANDOFF_CHECK_MODES_sta=shift``)::

   handoff_check: sta shift slow: 23911 of 28901 register clock pins without a rising clock
   handoff_check: FAIL: sta shift slow core_inputs hold: 90.3 ps, flat timing 67.1 ps, 23.2 ps optimistic
   handoff_check: FAIL: sta shift slow spad_outputs setup: 5586.4 ps, flat timing 5567.7 ps, 18.7 ps optimistic

What failed or was not checked
------------------------------

* The strip's drop (``ir``) stays open on its two ``tool:`` rows, and
  ``ir-total`` fails for that reason, as in 1.1.
* The plain OpenSTA is not checked in scan shift, where it leaves most
  registers unclocked.
* M4, M5, V3 and V4 change, which a patch that joined every branch on M2 or
  M3 would have kept.
* The cause of the +4.08 ps on ``spad_data[255]`` was not traced.
* The start's sign-off runs judge no lock.
