Partition outlines for the utilization targets
==============================================

The first routed partitions came out at 48.4% (slice) and 53.5% (drain)
against the targets of 52% and 56%, counted by sign-off's ``utilisation_pct``
(standard cells with taps and macros over the core). ``flow/floorplan.py``
sizes each partition for its target less the growth that taps, the clock
tree and repair add between the floorplan and the routed layout. That
growth had been planned at 8.5 points and came out at 4 to 6.

You can repeat the last runs from the project root::

   make abstract-acc_slice abstract-acc_drain
   signoff run signoff/acc_slice.toml --record
   signoff run signoff/acc_drain.toml --record

Cause and fixes
---------------

With the planned growth both partitions were 3 to 4 points too large. The
measured growth alone did not serve the slice at its old height of 97.2 um:
its width is bound below by its four bank columns and by the 128 response
pins on its south edge at 16 tracks each, so it cannot narrow far enough::

   floorplan: the south pins do not fit on the slice's south edge

The partitions were therefore made shorter. At 91.8 um the drain's first
route left only 3.0 ps of hold at FF in the flow, and flat timing reads hold
inside a partition some 5 ps worse than the partition's own run, so the
partitions' hold margin went from 10 to 15 ps. The extra hold buffers raised
the growth to 5.8 points in the slice and 7.7 in the drain. At 91.8 um the
strip also became 693 x 109 um (6.36:1), and the top's global route failed
in the west region::

   [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (23.4, 109.1) um: 574 nets must cross its edge, and at these settings the router counts 691 tracks across it.
   [ERROR GRT-0232] Routing congestion too high.

The kept outlines are 94.77 um tall (343 rows). At that height the slice at
52% is just wider than its pin bound, the strip is 675.2 x 112.05 um
(6.03:1), and the west region routes. Each configuration takes its growth
from its last routed run.

Results
-------

Each row with figures is a whole sign-off run on the routed partition.
Slacks are the worst of both modes, setup at SS and hold at FF.

=================  =============  ======  ======  ===========  ==========  =========
Run                Outline (um)   Growth  Hold    Utilization  Setup (ps)  Hold (ps)
                                  (pts)   margin
=================  =============  ======  ======  ===========  ==========  =========
acc_slice_route_2  131.8 x 97.2   8.5     10      48.4%        +17.4       +5.4
acc_slice_route_3  126.1 x 94.5   5.3     10      50.8%        +15.2       +7.6
acc_slice_route_4  126.6 x 91.8   4.1     15      53.7%        +27.4       +11.2
acc_slice_route_5  131.3 x 91.8   5.8     15      (top failed global route, not signed off)
acc_slice_route_6  127.0 x 94.77  5.8     15      51.6%        +14.9       +10.9
acc_drain_route_1  95.5 x 97.2    8.5     10      53.5%        +33.7       +8.0
acc_drain_route_2  94.2 x 94.5    6.5     10      55.9%        +28.4       +7.8
acc_drain_route_3  96.8 x 91.8    6.5     15      57.1%        +16.3       +11.8
acc_drain_route_4  95.9 x 94.77   7.6     15      55.8%        +28.4       +12.4
=================  =============  ======  ======  ===========  ==========  =========

The kept runs are ``acc_slice_route_6`` and ``acc_drain_route_4``, both
SIGNOFF PASS with their figures recorded in ``runs/signoff.csv``. A first
route at 91.8 um with the hold margin of 10 ps (slice +9.0 ps, drain +3.0 ps
of hold at FF in the flow) was not signed off. The utilization check of the
project's floorplan script allows 2 points on each side of the target.
