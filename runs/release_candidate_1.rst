First release candidate: whole sign-off, hand-off and release bars
==================================================================

Run ``release_candidate_1``. ``make -k signoff THREADS=10`` ran in a fresh clone of
commit ``5e09f6d``, placed beside the project's own checkout so that the
sign-off found the locked limits, with an empty ``build/``. It ran each
partition's sign-off and wrote its views from that run's parasitics, then
the top through placement, the clock spine, routing and the ECO stage, the
top's sign-off, the own checks, the hand-off, the view check and the view
check's bad-input case. It took 44 minutes (43 min 36 s). ``make handoff``
then ran again on its own in the same clone, and after it ``signoff run
signoff/LEVEL.toml --release`` at every level, one after the other, each
into ``build/release/LEVEL``.

You can repeat it from a fresh clone::

   make -k signoff THREADS=10
   make handoff THREADS=10
   signoff run signoff/acc_slice.toml -j 10 --release --out build/release/acc_slice
   signoff run signoff/acc_drain.toml -j 10 --release --out build/release/acc_drain
   signoff run signoff/huia_acc.toml -j 10 --release --out build/release/huia_acc

``make -k signoff`` ends with exit status 2, because the own check
``ir-total`` fails (listed below); every other step passed or ran.

Sign-off
--------

The ``lock`` and ``record`` checks passed at every level: every figure
equals the one recorded in ``runs/signoff.csv``, so the layouts are those of
``make_signoff_3``. The top's ``ir`` rows were judged again by signoff 1.6d
and read as before. The verdict lines of the later run ``release_1_0``, on
the same layouts, are in ``runs/signoff/``.

==========  ===============================================  ===========  ==========  =========
Level       Verdict                                          Utilization  Setup (ps)  Hold (ps)
==========  ===============================================  ===========  ==========  =========
acc_slice   SIGNOFF PASS, 29 passed                          51.5%        +16.7       +12.9
acc_drain   SIGNOFF PASS, 29 passed                          55.6%        +31.3       +9.9
huia_acc    SIGNOFF OPEN, 29 passed, open: ir (tool rows)                 +63.7       +4.9
==========  ===============================================  ===========  ==========  =========

The top's drop reads 3.27% (VDD, 22.9 mV at ``u_slice3``) and 3.18% (VSS,
22.3 mV at ``u_slice0``) against its 2%, on the two ``tool:`` rows of
``signoff/pending`` (``runs/huia_acc_ir_load.rst``).

Own checks
----------

==========================  =======  ==================================================
Check                       Verdict  Figures
==========================  =======  ==================================================
``flat-timing``             pass     setup +16.6 ps (SS), hold +38.8 ps (SS) and
                                     +5.3 ps (FF), both modes
``port-groups``             pass     18 of 18 groups within 5 ps (at most 2.0 ps)
``clock-report``            ran      level means 620.9 to 631.8 ps (SS), 358.3 to
                                     364.7 ps (FF)
``clock-slew``              pass     18 sessions; worst 63.7, 71.9 and 72.5 ps at SS
``hold-buffers``            ran      2,387 on the top: 1,125 input port to partition,
                                     1,101 partition to output, 0 between partitions
``ir-total``                FAIL     4.04% (VDD) and 3.83% (VSS), from the sign-off's
                                     3.27% and 3.18% for the top (listed)
``grid-drop``               pass     0.84% and 0.86% spread; 3.16% and 3.04% with the
                                     sign-off's load, 3.4% and 4.4% from its figures
``ir-total-grid``           pass     1.61% and 1.52% against 3%
``scan-shift``              pass     23 chains, 28,745 flops, the longest 1,407
``x-check``                 pass     RTL and final netlist
``instance-coverage``       pass     every instance at 90% or more (at least 98.46%
                                     lines, 97.89% branches)
``coverage-proofs``         pass     four tie-off proofs, and both open cases fail
``vt-share-final``          pass     SLVT 4.6%, 7.8% and 9.4%
``check-floorplan-*``       pass     0 failed at each level
``handoff``                 done     views at SS, FF and TT, 980 pins in order
                                     (0 faults), 11 budget rows
``view-check``              pass     18 of 18 checks 0.4 to 2.5 ps pessimistic,
                                     none optimistic
``test-view-check``         pass     views made 3 ps optimistic fail 15 of 18 checks
==========================  =======  ==================================================

The strip's views were written from the flat netlists of all three levels
(``scripts/strip_view.tcl``: 33 memories, no port path from a memory) and
carry the 1.5 ps guard band (``scripts/view_guard.py``: 1,256 check groups
and 334 early clock-to-output groups widened at each corner). The view check
per group, view against flat:

=========================  =========  =========  =========
Group                      SS setup   SS hold    FF hold
=========================  =========  =========  =========
core inputs                -0.9 ps    -2.5 ps    -2.2 ps
``core{n}_ready``          -1.3 ps    -1.0 ps    -1.0 ps
``spad_ready``             -1.1 ps    -2.2 ps    -2.1 ps
``spad_*`` outputs         -1.9 ps    -1.6 ps    -1.4 ps
``ahb`` inputs             -1.2 ps    -1.2 ps    -0.9 ps
``ahb`` outputs            -1.6 ps    -0.4 ps    -0.5 ps
=========================  =========  =========  =========

Before the guard and with the views written from the routed top on the
partitions' views, the same check on this layout read up to 1.7 ps
optimistic on 11 of 18 checks (``make_signoff_3``); written from the flat
netlists without the guard, up to 1.0 ps on 9 (measured on the
``make_signoff_3`` clone before this run).

The routed netlist of the top runs the sustained workload at 4.000 beats and
4.000 results a cycle, and the latency run gives 6 and 24 cycles, in the
sign-off's gate-level runs (``gatesim/final``), the same as the RTL.

Release bars
------------

``make handoff`` on its own rebuilt the strip's views and collected the set
again (exit status 0). Under the release bars nothing may be open, so a
``tool:`` row of ``signoff/pending`` counts as a failure:

==========  ==============================================================
Level       Verdict under ``--release``
==========  ==============================================================
acc_slice   SIGNOFF PASS, 29 passed
acc_drain   SIGNOFF PASS, 29 passed
huia_acc    SIGNOFF FAIL, 29 passed, failed: ir
==========  ==============================================================

The top fails the release bars on its static drop alone, on the two open
``tool:`` rows::

   FAIL  ir           0 of 2 items passed, 380 s
   SIGNOFF FAIL huia_acc (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

This run is superseded by ``runs/release_1_0.rst``. After it the view check
was made to judge every port as well as every group, which found two AHB
write-data inputs 0.3 ps optimistic for hold at SS behind the 1.5 ps guard;
hold checks then got a guard of their own (2.5 ps), and release 1.0 was run
again from a clean checkout of the commit with that change.
