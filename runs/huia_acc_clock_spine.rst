Top clock spine, one port reference and the ECO margins
=======================================================

The first full pass clocked the top with the stock tree builder. At SS it
reached the partitions' clock pins at 366 ps (``u_slice2``) to 472 ps
(``u_slice0``) and the strip's registers at 493 to 703 ps, while the top's
own registers sat at 604 to 703 ps and the ports were budgeted against
their mean. The partitions therefore launched early against the port
reference, the global route's hold repair stacked buffers on port paths, and
the ECO stage carried margins of 40 ps (setup) and 35 ps (port hold) that had
been measured on one layout.

You can repeat the final runs from the project root::

   make top-layout top-eco THREADS=14
   signoff run signoff/huia_acc.toml --record
   make clock-report port-groups hold-buffers

Spine
-----

``flow/scripts/top_clock_spine.tcl`` builds the distribution before the tree
builder runs: five feeder buffers from the west port to a hub at the drain's
clock pin, a west and an east arm with a spine buffer at each of 10 nodes,
a tap under each partition clock pin and a tap for each of 9 groups of top
registers. ``flow/scripts/top_clock_match.tcl`` then pads and sizes every tap
to the arrival of the latest tap (``u_slice0``) at SS and FF. A trial on the
placed top of ``make_signoff_1`` showed that the spine is slow (about 40 ps
a 70 um stage at SS), so every tap is matched to about 645 ps at SS, which
the far end of an arm needs whatever the topology.

The first layout matched with RVT pads only (run ``huia_acc_spine_rvt``).
The pads run relatively faster at FF than the spine, so the groups with many
pads came out early at FF::

   Clock match trim: 20.5 ps left.
   Clock match: clock_group_5   BUFx5_ASAP7_75t_R   15   659.7   350.5
   Clock match: clock_tap_u_slice0   BUFx8_ASAP7_75t_R    0   645.0   370.9

Pads of two thresholds (``BUFx2`` RVT and SLVT, FF-to-SS ratios 0.55 and
0.60) bracket the spine and match every tap within 5.8 ps (run
``huia_acc_spine``)::

   Clock match trim: 5.8 ps left.
   Clock match: clock_group_5   BUFx8_ASAP7_75t_R   3+18   644.3   371.0

That layout also failed the sign-off's electrical check on the scan enable
(16 pins at 332 ps against 221 ps), because the top's repair after the tree
left ``scan_en`` held at 0, and on ``rst_fabric_n``, whose port buffer the
repair had removed. The repair now frees ``scan_en`` and keeps the port
buffers.

Port reference
--------------

The top's constraints take the port budgets from the register nearest the
mean clock arrival. On the partitions' views that is a top register, but in
flat timing it was a partition's register, whose clock path the scratchpad
and core ports then shared. ``make port-groups`` (the top on the views
against flat timing) showed it on the layouts of ``make_signoff_1`` with the
constraints of that time::

   flat_timing: func slow: reference clk_core 604.3 ps at u_drain/g_lane[1].u_lane.shifted_under$_DFF_P_/CLK
   compare_port_groups: reference func slow: views 649.3 ps, flat 604.3 ps
   compare_port_groups: FAIL: func slow spad_outputs hold      207.8    269.0    61.2

``top_reference`` in the top's constraints now takes the reference from the
top's registers in both runs, so both refer to the same pin.

Results
-------

Routed and extracted, from ``make clock-report`` on the sign-off run's
parasitics (mean register arrival of each level, in ps; the final run is
``huia_acc_spine_views``, below):

==================  ===================  ======================  ======================
Level               ``make_signoff_1``   ``huia_acc_spine_views``  ``huia_acc_spine_views``
                    SS                   SS                      FF
==================  ===================  ======================  ======================
top registers       604 to 703 (range)   628.6                   359.8
``u_slice0``        pin at 472.4         631.5 (pin 477.6)       364.7 (pin 275.8)
``u_slice1``        pin at 389.8         629.3 (pin 473.4)       358.3 (pin 267.9)
``u_drain``         pin at 451.2         631.8 (pin 480.6)       364.6 (pin 275.8)
``u_slice2``        pin at 366.0         628.3 (pin 473.8)       361.1 (pin 271.4)
``u_slice3``        pin at 471.2         620.9 (pin 466.4)       358.6 (pin 269.2)
spread of means     about 140            10.9                    6.4
==================  ===================  ======================  ======================

The spread is inside the budget of 30 ps (specification, Skew budget).

Port groups, worst slack in ps, top on the partitions' views against flat
timing, functional mode:

======================  ====================  ====================  ======================
Group and check         ``make_signoff_1``    ``huia_acc_spine``    ``huia_acc_spine_views``
                        views / flat          views / flat          views / flat
======================  ====================  ====================  ======================
reference at SS         649.3 / 604.3         625.5 / 625.5         628.6 / 628.6
reference at FF         381.1 / 356.4         357.2 / 357.2         359.8 / 359.8
core inputs, setup SS   117.0 / 159.2         115.7 / 113.2         109.3 / 108.6
core inputs, hold FF    34.0 / 11.2           17.8 / 19.6           19.6 / 20.9
core ready, setup SS    67.9 / 32.0           149.4 / 158.2         149.8 / 151.8
core ready, hold SS     170.9 / 208.1         147.1 / 139.6         159.9 / 158.5
core ready, hold FF     76.9 / 103.6          77.4 / 74.0           79.2 / 78.2
spad outputs, setup SS  153.2 / 132.2         136.3 / 140.3         128.2 / 129.7
spad outputs, hold FF   89.8 / 127.0          95.3 / 93.4           96.6 / 96.0
spad_ready, hold FF     27.3 / 5.0            9.8 / 10.6            4.4 / 5.3
======================  ====================  ====================  ======================

With one reference pin, every group agreed within 4.0 ps but ``core_ready``
at SS, where the slice's view and flat timing differed by 8.8 ps (setup) and
7.5 ps (hold). The cause was the views' own extraction: the flow wrote each
partition's views from its own extraction of the routed partition, while flat
timing reads the sign-off run's parasitics. A slice view written from the
slice's sign-off SPEF gave ``core_ready`` within 2.0 ps and 1.5 ps. The
partitions' views are now written after their sign-off runs, from those
runs' parasitics, and the top was laid out again on them (run
``huia_acc_spine_views``): every port group agrees within 2.0 ps.

ECO margins and hold buffers
----------------------------

With one reference, the ECO stage's margins of 40 ps and 35 ps were removed.
It now repairs only what fails on the extracted layout and repairs hold to
5 ps, the tolerance of ``make port-groups``. On the final layout it found
nothing to repair (``ECO before: slow setup 58.7 ps, TNS 0.0 ps, hold 38.8
ps; fast setup 262.2 ps, TNS 0.0 ps, hold 2.4 ps`` in ``huia_acc_spine_views``). ``make hold-buffers`` counts the hold buffers of the routed top by
path:

=========================  ==================  ======================  ==================  ========================
Path                       ``make_signoff_1``  ``huia_acc_spine_rvt``  ``huia_acc_spine``  ``huia_acc_spine_views``
=========================  ==================  ======================  ==================  ========================
input port to partition    563                 1,271                   1,325               1,125
partition to output port   1,402               1,266                   1,078               1,101
partition to partition     325                 0                       0                   0
input port to top          9                   11                      11                  14
inside the top             171                 142                     158                 147
total                      2,470               2,690                   2,572               2,387
=========================  ==================  ======================  ==================  ========================

Between partitions no hold buffer is left. On the port paths the count did
not fall: the ports' minimum delays are 0 against the outside clock (the
specification's limits allow no more), so with the partitions no longer early
every input bit needs about three buffers at FF (8 ps of uncertainty, about
18 ps of OCV on the capture clock and the flow's hold margin of 20 ps). The
scratchpad outputs keep more than they need: at FF their worst hold slack is
93.4 ps in flat timing (96.0 ps in ``huia_acc_spine_views``), because the global route's repair inserted them
before extraction and the ECO stage adds buffers but does not take them
back. Removing surplus hold buffers is not done.

Final figures
-------------

Sign-off of the top (``huia_acc_spine_views``): SIGNOFF OPEN, setup +63.7 ps
(SS), hold +4.9 ps (FF), every check but ``ir`` passes (see
``runs/huia_acc_ir_load.rst``). The runs ``huia_acc_spine`` and
``huia_acc_spine_rvt`` had given +56.0 and +9.8 ps, and +51.5 and +7.5 ps
with the electrical faults above. Flat timing: +16.6 ps setup at SS, +38.8 ps
hold at SS and +5.3 ps hold at FF in both modes. Clock-path slew at most
72.5 ps at SS. Global route: no overflow against the real capacity, and
detailed routing with 0 violations. ``make signoff`` from a clean checkout
repeats these figures (``runs/make_signoff_3.rst``).

A first sign-off of this layout read the partitions' power from their views
only (4.5 mW for the strip) and passed ``ir``, because the partitions' ECO
stage had run again and rewritten their GDS, which their own runs had not
judged (``levels: no run of its own has judged this GDS``). Their sign-off
runs were repeated, and the top's run after them read 329.2 mW and 3.27% as
before. That first run's figures were not kept.

Congestion
----------

``make congestion-picture-huia_acc`` draws the router's gcell map of the top
(``runs/pictures/huia_acc_congestion.png``, run ``huia_acc_spine_views``).
The layout tool's heat map cannot be saved in a picture session, so the map
is drawn from the router's gcells by ``scripts/congestion_map.py``. The south
channel is fullest 18 to 30 um west of the drain, under the east end of
``u_slice1``. ``make channel-buses`` gives the routed wire there, at the
tightest cut (x = 270.5 um):

=====================================  ====================
Bus at the cut                         Tracks (M2, M4, M6)
=====================================  ====================
drain arbiter (top logic)              138 (51, 67, 20)
``u_slice1/drain_rsp_data``            100 (25, 41, 34)
``u_rsp_station0``                     99 (31, 34, 34)
other top logic                        56 (28, 17, 11)
``u_slice0/drain_rsp_data``            23 (7, 8, 8)
``clk_core`` spine                     9 (2, 1, 6)
=====================================  ====================

Over the whole south channel the four slices' response buses and their
stations take about half of the routed track length. The flow's global route
counts 297 gcells of the south channel over the derated capacity (230 with
the stock tree, 327 in ``huia_acc_spine``), and the map 370 in the south
channel and 18 in the north strip. None is over the real capacity, and
detailed routing is clean.
