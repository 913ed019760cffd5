Top clock tree and global route on the placement views
======================================================

This run took the strip top through scan stitching, the clock tree and
global routing while the partitions had only views written from their
placements. It checks the top's own scripts before the partitions are routed.
Its timing is not representative, for the reason given below.

You can repeat the run from the project root::

   make top-place top-cts top-grt

The top's settings are in ``flow/huia_acc/config.mk`` and its scripts are
``flow/scripts/top_*.tcl``.

Scan chains
-----------

``flow/scripts/top_scan_stitch.tcl`` sorts the top's scan flops by the clock
port behind their clock pins and stitches three chains after global
placement. The four reset synchronizer flops have asynchronous resets and
stay plain flops, outside every chain.

=======  ==========  =====  ===============================================
Chain    Clock       Flops  Order
=======  ==========  =====  ===============================================
18       clk_core    467    east along the lowest quarter of each region,
                            back along the second quarter
19       clk_core    469    east along the third quarter, back along the
                            top quarter
20       clk_fabric  101    columns of 4 um in the west region, snaking
=======  ==========  =====  ===============================================

A region is the west region, a channel between two partitions or the east
strip. Both core chains therefore start and end at the west edge, and no scan
wire runs the length of the strip. The partitions' chains 0 to 17 pass from
``scan_in[k]`` through the partition pins to ``scan_out[k]`` as the netlist
connects them.

Clock tree
----------

``clk_core`` enters on the west edge. The tree builder takes the
partitions' clock pins as sinks, with the insertion delay in each partition's
Liberty view, beside the top's own flops. (On the routed top of
``runs/make_signoff_1.rst`` the pins are reached 366 to 472 ps at SS, so the
balance is coarse.) After the tree the constraints are
read again with ``::clock_tree_built`` set, so that the port budgets follow
the built tree, and setup and hold are repaired. The clock nets above the
top's registers then get the rule ``CLOCK_TRUNK`` (twice the spacing on M2 to
M7), which held on 56 nets here.

The tree builder reported::

   [INFO CTS-0901]  Latency 840.0 - 961.1 ps, skew 121.1 ps, largest slew at a register 1108.0 ps, wire 4165 um
   [INFO CTS-0901]  Latency 205.4 - 213.8 ps, skew 8.4 ps, largest slew at a register 34.7 ps, wire 608 um

The placement views carry a clock pin of 796 fF (every flop of the
partition, with no tree yet) and an insertion delay of 0. Each partition pin
therefore got a leaf buffer of 360 to 410 ps and a slew of 1108 ps, and the
partitions were clocked about 300 ps before the top's flops. Hold repair then
met 965 failing endpoints and stopped at its limit of 2,434 buffers::

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 2434 buffers

Results
-------

Timing at SS (setup) and SS and FF (hold), functional mode, from the
placement estimate (placement and tree) and the global routes.

=========  =========  =========  =========  =========  ==============  =========
Stage      Setup WNS  Setup TNS  Hold WNS   Hold WNS   Over adjusted   Cell area
           SS (ps)    SS (ps)    SS (ps)    FF (ps)    capacity        (um2)
=========  =========  =========  =========  =========  ==============  =========
Placement  +20.1      0          -5.8       -5.8       (not routed)    1,054
Tree       +1.6       (n/a)      -94.5      -94.5      (not routed)    1,250
GR         -38.2      -39.2      +0.3       +10.1      873 tracks      2,316
=========  =========  =========  =========  =========  ==============  =========

The placement row has ideal clocks, and hold there is the worst of both
corners. After global routing no gcell edge is over its real capacity::

   [INFO GRT-9010] 846 gcell edges exceed the adjusted capacity by 873 tracks; all have free tracks.

The 25% adjustment is exceeded in 297 gcells of the south channel, which the
hold buffers and the repeaters of the long scan and reset wires crowd. The
worst setup path is the scratchpad input into the drain, whose budget is
measured against a clock pin that the views place 360 ps early::

   u_drain/spad_ready (acc_drain)       1554.4 1592.6  -38.2 (VIOLATED)

What failed or went unchecked
-----------------------------

The hold repair and the south channel figures rest on the placement views'
clock pin and are not carried forward. Detailed routing was not run on these
views. The timing in this record is an estimate.
