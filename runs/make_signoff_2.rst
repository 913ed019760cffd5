Whole sign-off from a clean checkout, closure
=============================================

``make -k signoff THREADS=10`` ran in a fresh clone of commit ``712378c``,
placed beside the project's own checkout so that the sign-off found the
locked limits (its ``lock`` check passed at every level instead of N/A), with
an empty ``build/``. It synthesized every level, took both partitions to GDS
and their views, ran their whole sign-off runs, took the top through
placement, the clock spine, routing, the ECO stage and the bump-point check,
ran the top's whole sign-off run, then the project's own checks and the
hand-off views. It took 42 minutes.

You can repeat it from a fresh clone::

   make -k signoff THREADS=10

Results
-------

Every figure of the three whole runs equals the one recorded from the runs of
``runs/huia_acc_clock_spine.rst`` (``runs/signoff.csv``): the ``record`` check
passed at every level, and the clock match and the ECO stage printed the same
lines (``Clock match trim: 5.8 ps left``, ``ECO: no violations``). The
verdict lines are in ``runs/signoff/``.

==========  ============================================  =============  ==========  =========
Level       Verdict                                       Utilization    Setup (ps)  Hold (ps)
==========  ============================================  =============  ==========  =========
acc_slice   SIGNOFF PASS, 29 passed                       51.5%          +16.7       +12.9
acc_drain   SIGNOFF PASS, 29 passed                       55.6%          +31.3       +9.9
huia_acc    SIGNOFF OPEN, 29 passed, open: ir (tool row)                 +56.0       +9.8
==========  ============================================  =============  ==========  =========

The outline goals passed at every level (12,037, 9,089 and 75,658 um2). The
project's own checks after them:

==========================  =======  ==================================================
Check                       Verdict  Figures
==========================  =======  ==================================================
``flat-timing``             pass     setup +16.6 ps (SS), hold +38.8 ps (SS) and
                                     +10.6 ps (FF), both modes
``port-groups``             FAIL     16 of 18 groups within 4.0 ps; ``core_ready`` at
                                     SS 8.8 ps and 7.5 ps apart (listed)
``clock-report``            ran      level means 622.7 to 633.1 ps (SS), 357.2 to
                                     364.5 ps (FF)
``clock-slew``              pass     18 sessions; worst 63.7, 71.9 and 78.8 ps at SS
``hold-buffers``            ran      2,572 on the top: 1,325 input port to partition,
                                     1,078 partition to output, 0 between partitions
``ir-total``                FAIL     4.04% (VDD) and 3.83% (VSS), from the sign-off's
                                     3.27% and 3.18% for the top (listed)
``grid-drop``               pass     0.84% and 0.86% spread; 3.16% and 3.04% with the
                                     sign-off's load, 3.4% and 4.4% from its figures
``ir-total-grid``           pass     1.61% and 1.52% against 3%
``scan-shift``              pass     23 chains, 28,745 flops, the longest 1,407
``x-check``                 pass     RTL and final netlist
``instance-coverage``       pass     every instance at 90% or more
``coverage-proofs``         pass     four tie-off proofs, and both open cases fail
``vt-share-final``          pass     SLVT 4.6%, 7.8% and 9.0%
``check-floorplan-*``       pass     0 failed at each level
``handoff``                 done     views in ``build/handoff``
==========================  =======  ==================================================

``make -k`` therefore ended with an error, from the two listed misses. The
hand-off of this commit did not yet hold the strip's typical view, the budget
table and the pin-order check, which came after it (``make handoff`` on a
later commit).
