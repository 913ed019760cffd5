Whole sign-off from a clean checkout, final layout
==================================================

``make -k signoff THREADS=10`` ran in a fresh clone of commit ``30bc7e1``,
placed beside the project's own checkout so that the sign-off found the
locked limits, with an empty ``build/``. It ran each partition's sign-off
before writing its views from that run's parasitics, then the top through
placement, the clock spine, routing and the ECO stage, the top's sign-off,
the own checks and the hand-off. It took 38 minutes. ``make view-check`` ran
after it in the same clone, because the recipe line before it ended on the
failing ``ir-total`` (the rule now runs it with the other checks).

You can repeat it from a fresh clone::

   make -k signoff THREADS=10

Results
-------

The ``lock`` and ``record`` checks passed at every level: every figure
equals the one recorded from run ``huia_acc_spine_views``, and the clock
match and ECO stage printed the same lines (``Clock match trim: 5.9 ps
left``; ``ECO before: slow setup 58.7 ps, TNS 0.0 ps, hold 38.8 ps; fast setup
262.2 ps, TNS 0.0 ps, hold 2.4 ps``). The verdict lines are in
``runs/signoff/``.

==========  ============================================  =============  ==========  =========
Level       Verdict                                       Utilization    Setup (ps)  Hold (ps)
==========  ============================================  =============  ==========  =========
acc_slice   SIGNOFF PASS, 29 passed                       51.5%          +16.7       +12.9
acc_drain   SIGNOFF PASS, 29 passed                       55.6%          +31.3       +9.9
huia_acc    SIGNOFF OPEN, 29 passed, open: ir (tool row)                 +63.7       +4.9
==========  ============================================  =============  ==========  =========

==========================  =======  ==================================================
Check                       Verdict  Figures
==========================  =======  ==================================================
``flat-timing``             pass     setup +16.6 ps (SS), hold +38.8 ps (SS) and
                                     +5.3 ps (FF), both modes
``port-groups``             pass     18 of 18 groups within 2.0 ps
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
``instance-coverage``       pass     every instance at 90% or more
``coverage-proofs``         pass     four tie-off proofs, and both open cases fail
``vt-share-final``          pass     SLVT 4.6%, 7.8% and 9.4%
``check-floorplan-*``       pass     0 failed at each level
``handoff``                 done     views, pin order (checked) and budget table
``view-check``              FAIL     every group within 3.3 ps, but 11 of 18 checks
                                     read up to 1.7 ps optimistic (listed)
==========================  =======  ==================================================

The routed netlist of the top runs the sustained workload at 4.000 beats and
4.000 results a cycle, and the latency run gives 6 and 24 cycles, in the
sign-off's gate-level runs (``gatesim/final``), the same as the RTL.
