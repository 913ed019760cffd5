Release bars on the final layout
================================

``signoff run signoff/LEVEL.toml --release`` ran at every level in the clean
clone of ``make_signoff_3`` (commit ``30bc7e1``), one level after the other.
Under the release bars nothing may be open, so a ``tool:`` row of
``signoff/pending`` counts as a failure.

You can repeat it there after ``make signoff``::

   signoff run signoff/acc_slice.toml --release
   signoff run signoff/acc_drain.toml --release
   signoff run signoff/huia_acc.toml --release

==========  ==============================================
Level       Verdict
==========  ==============================================
acc_slice   SIGNOFF PASS, 29 passed
acc_drain   SIGNOFF PASS, 29 passed
huia_acc    SIGNOFF FAIL, 29 passed, failed: ir
==========  ==============================================

The top fails the release bars on its static drop alone::

   FAIL  ir           0 of 2 items passed, 380 s
   SIGNOFF FAIL huia_acc (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The drop reads 3.27% (VDD) and 3.18% (VSS) against the top's 2%, because the
sign-off's solver loads each partition at one node in its middle
(``runs/huia_acc_ir_load.rst``). The strip is therefore not released. The
project's own solver gives 0.84% and 0.86% with the partitions drawing along
their stripes, and the strip's timing views are still up to 1.7 ps optimistic
(``make view-check``), which also keeps the hand-off from a release.

This record is superseded by ``runs/release_1_0.rst``: there the views were
written from the flat netlists with guard bands, the view check passed group
by group and port by port, and release 1.0 was issued with the same verdicts
under the release bars.
