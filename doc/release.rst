=====================
Huia-ACC release 1.0
=====================

Release 1.0 (git tag ``v1.0``) is the design of commit ``13d4e27``; the
commits after it up to the tag change only documents and run records. Every
figure on this page comes from run ``release_1_0`` (``runs/release_1_0.rst``):
``make -k signoff THREADS=10`` in a clean checkout of that commit, placed so
that the sign-off found the locked limits, then ``make handoff`` in the same
checkout and ``signoff run signoff/LEVEL.toml --release`` at every level.

What 1.0 contains
=================

- The RTL of the strip (``rtl/``), frozen at ``bafb5de`` with one later change,
  the four drain scan chains (``doc/plan.rst``, RTL freeze).
- The testbench (``tb/``), the reference model (``model/``), the protocol
  models and proofs (``proofs/``).
- The constraints of every level and mode (``constraints/``), the layout flow
  with its settings (``flow/``), the project's own checks (``scripts/``) and
  the sign-off configuration (``signoff/``).
- The layout of the three levels and the hand-off views that ``make signoff``
  and ``make handoff`` build from them: the strip's GDS and LEF, its timing
  views at SS, FF and TT, the netlists and parasitics of every level, both
  modes' constraints, the pin order, the budget table and the flat timing
  reports. ``doc/integration.rst`` lists each file.

Sign-off state
==============

==========  ===========================================  ================================
Level       ``make signoff``                             Release bars (``--release``)
==========  ===========================================  ================================
acc_slice   SIGNOFF PASS, 29 passed                      SIGNOFF PASS
acc_drain   SIGNOFF PASS, 29 passed                      SIGNOFF PASS
huia_acc    SIGNOFF OPEN, 29 passed, open: ir            SIGNOFF FAIL on ir
==========  ===========================================  ================================

Both partitions are signed off. The strip is not: its static drop stays
open on two ``tool:`` rows of ``signoff/pending``, and under the release bars
an open ``tool:`` row is a failure, so the strip fails them on ``ir`` alone.
1.0 is released with that item open.

Timing on the extracted layout: setup +63.7 ps and hold +4.9 ps at the top on
the partitions' views (sign-off), slices +16.7 / +12.9 ps and drain +31.3 /
+9.9 ps, flat timing across all three levels +16.6 ps setup (SS) and +5.3 ps
hold (FF) in both modes. The strip's timing views read 0.4 to 3.5 ps
pessimistic against flat timing on every port group and 0.35 to 3.7 ps at
every timed port, optimistic nowhere (``make view-check``).

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Item
     - Figure
     - Cause
   * - ``huia_acc:ir:drop/VDD`` and ``drop/VSS`` (``tool:`` rows)
     - 3.27% (VDD) and 3.18% (VSS) against the top's 2%
     - The sign-off's drop solver loads each hardened partition at one node
       tied to the middle of its supply stripes, so 91 to 94% of a
       partition's current enters the top grid within 20 um of its middle
       (``make ir-entry``, ``runs/huia_acc_ir_load.rst``), where the
       partition draws it along its whole stripes. The project's own solver
       (``make grid-drop``) stands in: 0.84% and 0.86% with the current
       spread along the stripes, and within 4.4% of the sign-off's figure
       with the sign-off's load.
   * - ``ir-total`` (own check)
     - 4.04% and 3.83% against 3% a rail
     - It adds the sign-off's top figure above to the slice's 0.77% and
       0.66%. With the top's share from ``make grid-drop``
       (``ir-total-grid``) the totals are 1.61% and 1.52%.
   * - Memory figures
     - every slack and power figure through an accumulator or table macro
     - The kit has only typical views of the register files and the RAM;
       they are derated by 10% at SS and FF, and the figures are estimates.
   * - Arbiter wait monitor
     - not judged by the sign-off's bench, gate-level and mutant runs
     - The sign-off's bench may not reach inside the design, so
       ``tb/bank_wait_monitor.sv`` runs in ``make bench`` only
       (``runs/verification_3.rst``).
   * - Scope of the view check
     - functional mode, ports driven by ``BUFx4``
     - The check does not time scan shift, nor weaker drivers, whose larger
       resistance makes the pins' lumped load cost more
       (``doc/integration.rst``, Timing views).
   * - Mutant survivors
     - listed in ``runs/verification_1.rst`` and ``runs/verification_2.rst``
     - none visible at the strip's ports in functional operation; the bars
       (26 of 30, 14 of 20) are met at every level.

Rebuilding 1.0
==============

From a clean checkout of the tag, beside which the sign-off finds its locked
limits if you want the ``lock`` check judged:

.. code-block:: sh

   git checkout v1.0
   make -k signoff THREADS=10      # every level, the own checks, the hand-off and the view check
   make handoff                    # the views again into build/handoff
   signoff run signoff/acc_slice.toml --release
   signoff run signoff/acc_drain.toml --release
   signoff run signoff/huia_acc.toml --release

The layout steps are deterministic with their thread counts pinned, so the
rebuild gives the same figures, which the sign-off's ``record`` check
compares with ``runs/signoff.csv``. ``make signoff`` took 38 to 45 minutes
on 15 cores.

After 1.0
=========

1.0 stays buildable as it is. A later change comes either as an ECO on its
routed database (the ECO stage, ``flow/scripts/eco.tcl``, writes a variant
of its own beside the flow's results) or as a new variant of the design with
its own configuration, never as an edit of 1.0's configuration.
