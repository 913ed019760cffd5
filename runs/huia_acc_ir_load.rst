Where the partitions' current enters the top grid
=================================================

The sign-off's static drop of the top reads 3.27% (VDD) and 3.18% (VSS)
against the top's share of 2%. Its own current and voltage files show why.
Each hardened partition is one node of the solver, at the partition's centre
(the voltage file has one line for the whole instance), tied to the middles
of the partition's 22 M6 supply stripes. A slice's whole current therefore
enters the top grid through the M6 to M7 vias next to the middle of the
slice, where the slice in fact draws it along every stripe.

You can repeat the figures from the project root, after the sign-off run::

   make ir-entry grid-drop ir-total-grid

``make ir-entry`` (``scripts/ir_entry.py``) prints the lines below from the
run's ``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` (run
``huia_acc_spine``; VSS reads alike)::

   ir_entry: VDD voltage line: u_slice0,VDD,M1,86.8320,60.9840,0.678782
   ir_entry: VDD voltage line: u_drain,VDD,M1,346.0320,60.9840,0.696960
   ir_entry: VDD voltage line: u_slice3,VDD,M1,605.2320,60.9840,0.677122
   ir_entry: VDD u_slice0: node at x 86.832 um, 506 M6-M7 vias carry 113.2 mA, 103.9 mA (92%) within 20 um of the node in x
   ir_entry: VDD current line: M6,84.8800,15.6240,M7,84.8800,15.6240,3.418e-03
   ir_entry: VDD u_slice1: node at x 224.208 um, 506 M6-M7 vias carry 113.5 mA, 105.4 mA (93%) within 20 um of the node in x
   ir_entry: VDD current line: M6,225.2800,50.1840,M7,225.2800,50.0550,7.118e-03
   ir_entry: VDD u_drain: node at x 346.032 um, 396 M6-M7 vias carry 21.7 mA, 20.3 mA (94%) within 20 um of the node in x
   ir_entry: VDD u_slice3: node at x 605.232 um, 506 M6-M7 vias carry 114.3 mA, 104.5 mA (91%) within 20 um of the node in x

A slice is 127 um wide, so 40 um around its middle is under a third of it,
and 91 to 94% of every partition's current crosses there. The vias with the
most current stand on the M7 strap nearest the middle, from the south edge
to the north edge of the slice.

The rows ``huia_acc:ir:drop/VDD`` and ``drop/VSS`` in ``signoff/pending``
stay open with the reason ``tool:``. ``make grid-drop`` stands in: it solves
the same top grid with the sign-off's resistances and bump points, first
with the sign-off's load, which it must reproduce within 15%, then with each
partition's current spread along its stripes.

==============================  =============  =============
Figure                          VDD            VSS
==============================  =============  =============
sign-off drop, top              3.27%          3.18%
grid-drop, sign-off's load      3.16%          3.04%
grid-drop, spread load          0.84%          0.86%
total with the slice, grid      1.61%          1.52%
total with the slice, sign-off  4.04%          3.83%
==============================  =============  =============

With the sign-off's load ``make grid-drop`` comes within 3.4% (VDD) and 4.4%
(VSS) of the sign-off's figure, against its bar of 15%. The slice's own drop
is 0.77% (VDD) and 0.66% (VSS) in its sign-off run, so ``make ir-total-grid``
passes and ``make ir-total``, which takes the sign-off's top figure, fails.

The strip draws about 329 mW at the workload over 0.0757 mm2, about
4.3 W/mm2, each slice about 78 mW. The clock spine of this run did not change
the grid, the bumps or the load, and the figures equal those of
``make_signoff_1`` within 0.01 points. The final layout (runs
``huia_acc_spine_views`` and ``make_signoff_3``) gives the same figures.

Release 1.3
-----------

Up to release 1.2 the sign-off counted each memory's power twice, the kit's
internal energy on every clock edge and the specification's estimate on top
of it (``doc/design_review.rst``, DR-65). With each memory counted once, a
slice draws 31.47 mW and 46 mA enters the top grid under it, and the same
figures read (run ``release_1_3``; ``power_views_1_3`` on release 1.2's
build gave them first):

==============================  =============  =============
Figure                          VDD            VSS
==============================  =============  =============
sign-off drop, top              1.33%          1.29%
grid-drop, sign-off's load      1.28%          1.24%
grid-drop, spread load          0.35%          0.35%
total with the slice, grid      1.12%          1.01%
total with the slice, sign-off  2.10%          1.95%
==============================  =============  =============

The sign-off's figure passes the top's 2%, so the two ``tool:`` rows are
removed, and ``make ir-total`` takes the sign-off's figure and passes. The
solver still takes 89 to 94% of each partition's current within 20 um of
the partition's node (``make ir-entry``), and ``make grid-drop`` still comes
within 3.4% (VDD) and 4.4% (VSS) of the sign-off's figure with that load.
The one-node load thus reads the top grid's drop about 3.8 times the spread
figure, as in 1.2, and most of the 3.27% of 1.2 came from the doubled
memory power, not from the load point.
