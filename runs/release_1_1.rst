Release 1.1: spare cells and a hand-off that integration can use
=================================================================

Run ``release_1_1``. ``make -k signoff THREADS=10`` ran in a fresh clone of
commit ``81dc247``, placed beside the project's own checkout so that the
sign-off found the locked limits, with an empty ``build/``. It rebuilt
release 1.0 at every level and signed it off with 1.0's configurations, then
ran the spare-cell stage on each level's routed 1.0 database, signed off
each level of 1.1 with its own configuration, wrote the hand-off and ran the
own checks on 1.1. It took 91 minutes (5,468 s). ``make handoff`` then ran
again on its own (57 s), and after it ``signoff run
signoff/LEVEL_1_1.toml --release`` at every level, each into
``build/release/LEVEL_1_1``.

``make -k signoff`` ends with exit status 2, because the own check
``ir-total`` fails (listed below). Every other step passed or ran.

The 1.1 figures that ``record`` compares with were written to
``runs/signoff.csv`` by a first run of the same steps in the project's own
checkout, with ``--record`` on each 1.1 sign-off (``release_1_1_record`` in
``runs/runs.csv``). It gave the same verdicts, and every figure of this
record equals it.

What changed
------------

Release 1.0 carried no spare cells, so a late logic fix would have needed new
base layers, and its hand-off had three faults that an integrator meets at
once: the budget table gave the AHB-Lite ports the core clock's reference,
the constraints needed the sign-off command's installation, and the strip's
LEF gave each supply pin the whole grid from M1 to M9 and obstructed the
implant layers. Nothing checked that a rebuild gave the views that were
handed over.

The spare-cell stage (``flow/scripts/spare_cells.tcl``) adds clusters of 13
spares and two ties on free sites of each level's routed 1.0 database, ties
every input, leaves the outputs open, routes only the tie nets and places the
fill again (``doc/plan.rst``, Spare cells). The hand-off now writes the
strip's LEF from the routed DEF, standalone constraints from the resolved
timing session, and a budget table with each group's clock, each with its
own check. Its text views are committed in ``views/`` and listed under
``[[rebuilt]]``.

Sign-off
--------

Release 1.0, rebuilt first: ``record`` passed at every level, so the 1.0
layouts and figures are those of ``release_1_0``.

==============  ==========================================================
Configuration   Verdict
==============  ==========================================================
acc_slice       SIGNOFF PASS, 29 passed
acc_drain       SIGNOFF PASS, 29 passed
huia_acc        SIGNOFF OPEN, 29 passed, open: ir (``tool:`` rows)
acc_slice_1_1   SIGNOFF PASS, 30 passed (``frozen`` 9 of 9)
acc_drain_1_1   SIGNOFF PASS, 30 passed (``frozen`` 9 of 9)
huia_acc_1_1    SIGNOFF OPEN, 31 passed, open: ir (``tool:`` rows);
                ``frozen`` 9 of 9, ``rebuilt`` 10 of 10, ``levels`` 2 of 2
==============  ==========================================================

Release bars of 1.1 (``--release``): ``acc_slice_1_1`` SIGNOFF PASS (30
passed), ``acc_drain_1_1`` SIGNOFF PASS (30 passed), ``huia_acc_1_1``
SIGNOFF FAIL on ``ir`` alone (31 passed), because an open ``tool:`` row is a
failure under the bars, as in 1.0. The verdict lines are in
``runs/signoff/LEVEL_1_1.txt``.

Release 1.1 against release 1.0, each level's own sign-off run:

==========  ===============  ===============  ===============  ================  =============
Level       Setup (ps)       Hold (ps)        Utilization      Cells placed      Spares + ties
==========  ===============  ===============  ===============  ================  =============
acc_slice   +16.7 / +16.7    +12.9 / +12.9    51.53 / 51.84%   22,926 / 23,256   286 + 44
acc_drain   +31.3 / +31.3    +9.9 / +9.9      55.57 / 55.89%   26,370 / 26,625   221 + 34
huia_acc    +63.7 / +63.7    +4.9 / +4.9      80.10 / 80.13%   17,357 / 17,567   182 + 28
==========  ===============  ===============  ===============  ================  =============

The drain's hold moved from 9.927 to 9.932 ps, and every other worst slack
is the same to 0.001 ps. The ``frozen`` figures: 330, 255 and 210 cells
added, none removed, resized or moved, and 57, 47 and 52 nets rerouted. The
rerouted nets are the tie nets and 13, 13 and 24 functional nets next to
them, none of them a clock net. The top's drop reads 3.27% (VDD) and 3.18%
(VSS) as in 1.0, on the ``tool:`` rows of ``signoff/pending``.

Own checks on 1.1
-----------------

==========================  =======  ==================================================
Check                       Verdict  Figures
==========================  =======  ==================================================
``flat-timing``             pass     setup +16.6 ps (SS), hold +38.8 ps (SS) and
                                     +5.3 ps (FF), both modes
``port-groups``             pass     18 of 18 groups within 5 ps (at most 2.0 ps)
``clock-report``            ran      level means 620.9 to 631.8 ps (SS), 358.3 to
                                     364.7 ps (FF)
``clock-slew``              pass     18 sessions; worst 63.7, 71.9 and 72.5 ps at SS;
                                     the 119 spare flops' tied clock pins counted apart
``hold-buffers``            ran      2,387 on the top, as in 1.0
``ir-total``                FAIL     4.04% (VDD) and 3.83% (VSS), from the sign-off's
                                     3.27% and 3.18% for the top (listed)
``grid-drop``               pass     0.84% and 0.86% spread; 3.16% and 3.04% with the
                                     sign-off's load, 3.4% and 4.4% from its figures
``ir-total-grid``           pass     1.61% and 1.52% against 3%
``scan-shift``              pass     23 chains shift; 28,864 scan flops, of which the
                                     119 spare flops are on no chain
``x-check``                 pass     RTL and final netlist
``instance-coverage``       pass     every instance at 90% or more
``coverage-proofs``         pass     four tie-off proofs, and both open cases fail
``vt-share-final``          pass     SLVT 4.5%, 7.7% and 9.3%
``check-floorplan-*``       pass     0 failed at each level (1.0's placement)
``spare-check-*``           pass     22, 17 and 14 clusters; 74, 74 and 65 groups
                                     within 25, 25 and 55 um
``handoff``                 done     abstract check pass (980 pins, supplies on M9
                                     only); 42 of 42 slacks of the standalone
                                     constraints within 0.1 ps; 13 budget rows
``view-check``              pass     18 of 18 group checks 0.4 to 3.5 ps and 925 of
                                     925 timed ports 0.35 to 3.74 ps pessimistic,
                                     none optimistic
``test-view-check``         pass     views made 3 ps optimistic fail 15 of 18 group
                                     checks and 2,464 port checks
``test-spare-check``        pass     7 cases
``test-handoff-checks``     pass     7 cases
``test-top-scripts``        pass     15 cases
==========================  =======  ==================================================

Hand-off views, 1.0 against 1.1
-------------------------------

The strip's LEF is 263 KB against 4.2 MB, with 84 M9 shapes for each supply
pin and obstructions on M1 to M8 and V1 to V8 only; 1.0's LEF fails the new
``abstract-check`` on 44 counts. The timing views differ from 1.0's by at
most 0.69 ps in any table value at SS, 0.31 ps at FF and 0.43 ps at TT
(the tie nets' rerouting), and their first line names the source without a
path. The budget table counts the AHB-Lite group and scan chain 22 from the
fabric clock's reference, 118.9 ps at SS and 61.1 ps at FF at
``u_ahb_slave.phase_addr[5]$_DFFE_PP_/CLK``, where 1.0 gave them the core
clock's 628.6 and 359.8 ps. The standalone constraints are new. The pin
order is unchanged but for its first line. The netlists in
``build/handoff`` are now the sign-off's, as flat timing reads them.

Not run, or left out
--------------------

- ``ir`` of the strip stays open on the sign-off command's fault, and the
  own check ``ir-total`` fails with the sign-off's figure (listed).
- A plain OpenSTA 3.1.0 reads the standalone constraints without a warning
  but gives the output groups up to 54.6 ps more slack than flat timing,
  because it takes an output delay's reference pin at its late arrival with
  no reconvergence credit (``doc/integration.rst``, Constraints). The check
  runs in the layout tool's timing, which flat timing uses.
- The spare flops' clock pins are tied low, so a fix that uses one must also
  connect it to a leaf of the clock tree.
- The spare-cell check measures reach to a cluster's centre, and the cover
  is greedy, not minimal.
- No metal-only fix was made with the spares in this run.
