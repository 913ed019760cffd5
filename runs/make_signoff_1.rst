Whole sign-off from a clean checkout
====================================

``make -k signoff THREADS=10`` ran in a fresh clone of commit ``ba4262f``
with an empty ``build/`` and a HOME of its own. It synthesized every level,
took both partitions to GDS and their views, ran their whole sign-off runs,
took the top through placement, the clock tree, routing, the ECO stage and
the bump-point check, ran the top's whole sign-off run, then the project's
own checks and the hand-off views. It took 44 minutes, 20 of them in the
top's DRC deck.

Earlier attempt
---------------

The first attempt, on commit ``d615c91``, stopped at once::

   make[1]: *** No rule to make target '/var/cache/huia-release/build/synth/acc_slice/synth.v', needed by 'build/stamps/floorplan_acc_slice.sha256'.

The layout stages name each netlist by its full path, and make did not match
that with the synthesis rule's relative target. Every earlier layout had run
in a build folder that already held the netlists. Commit ``ffe3fd9`` gives the
full-path names a rule.

Results
-------

Every figure of the three whole runs equals the one recorded from the runs in
the working build (``runs/signoff.csv``): the ``record`` check passed at every
level, and the ECO stage printed the same lines as in
``runs/huia_acc_route_rebuilt.rst``.

==========  ============================================  =============  ==========  =========
Level       Verdict                                       Utilization    Setup (ps)  Hold (ps)
==========  ============================================  =============  ==========  =========
acc_slice   SIGNOFF PASS, 27 passed                       51.6%          +14.9       +10.9
acc_drain   SIGNOFF PASS, 27 passed                       55.8%          +28.4       +12.4
huia_acc    SIGNOFF OPEN, 28 passed, open: ir (tool row)                 +60.2       +16.6
==========  ============================================  =============  ==========  =========

The project's own checks after them:

==========================  =======  ==================================================
Check                       Verdict  Figures
==========================  =======  ==================================================
``flat-timing``             pass     setup +14.8 ps (SS), hold +5.0 ps (FF), both modes
``clock-report``            ran      latency and skew per level and flat
``ir-total``                FAIL     3.93% (VDD) and 3.83% (VSS), from the sign-off's
                                     3.27% and 3.18% for the top
``grid-drop``               pass     0.84% and 0.86% spread; 3.16% and 3.04% with the
                                     sign-off's load, 3.4% and 4.4% from its figures
``ir-total-grid``           pass     1.49% and 1.51% against 3%
``scan-shift``              pass     21 chains, 28,745 flops
``x-check``                 pass     RTL and final netlist
``instance-coverage``       pass     every instance at 90% or more
``coverage-proofs``         pass     four tie-off proofs, and both open cases fail
``vt-share-final``          pass     SLVT 6.6%, 6.5% and 8.3%
``check-floorplan-*``       pass     0 failed at each level
``handoff``                 done     views in ``build/handoff``
==========================  =======  ==================================================

The make ended with exit 2, because ``ir-total`` failed, as
``signoff/pending`` lists. The sign-off command compared no locked limits in
the clone, which lies outside the project's workspace; the runs in the
working build pass the lock check at every level. ``runs/signoff/`` holds the
verdict lines of the three whole runs of this make.

What the runs leave open
------------------------

The top's static drop stays open as a fault of the tool (see
``runs/huia_acc_route_rebuilt.rst``). The top's tree meets the sign-off's
clock checks, but it does not bring the partitions' clock pins together: at
SS they are reached at 366 ps (``u_slice2``) to 472 ps (``u_slice0``), and
the flops across the strip at 493 to 703 ps, against 604 to 703 ps for the
top's own flops. Setup and hold close with that spread, in flat timing too.
The ECO stage's port margins of 40 ps and 35 ps were measured on this layout
and are not derived.
