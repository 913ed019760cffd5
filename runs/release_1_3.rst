Release 1.3: each memory's power counted once
=============================================

Run ``release_1_3``. ``make -k signoff THREADS=10`` ran in a fresh clone of
commit ``b6bb755``, placed beside the project's own checkout so that the
sign-off found the locked limits and the locked testbench, with an empty
``build/``. It unpacked release 1.1's commit ``81dc247`` into
``build/start_1_1`` and ran its own ``make signoff-huia_acc signoff-1_1``
there, as release 1.2's run did. Then, in the clone itself, it wrote the
memories' power views, resynthesized the drain, patched release 1.1's routed
drain as release 1.2 does (``make metal-eco``), signed off the drain with
``acc_drain_1_3.toml``, wrote its views from that run's parasitics, signed
off release 1.1's slice with ``acc_slice_1_3.toml``, merged the strip's GDS,
wrote the hand-off, signed off the strip with ``huia_acc_1_3.toml`` and ran
the own checks. It took 173 minutes (10,399 s), of which the start took about 120, slower than in 1.2's run because a landing test and the own checks of the project's checkout ran beside it for a time. ``make handoff``
then ran again on its own (319 s), and its 11 text views equal ``views/`` byte for byte, and after it ``signoff run
--release`` at every level, each into ``build/release/CONFIG``. The commits
after ``b6bb755`` change documents, run records and ``tools/`` notes only.

``make -k signoff`` ended with exit status 0: every sign-off run and every own
check passed, ``ir-total`` among them, which failed in every release before.

What changed
------------

The kit's Liberty of ``fakeregfile_128x64`` gives 1.345 pJ of internal
energy on each rising and each falling edge of ``rclk`` and of ``wclk``,
whether the macro is accessed or not, and that of ``fakeram_256x64`` the
same on ``clk``. The sign-off adds ``power.macro_mw`` (3 mW and 2 mW, the
specification's estimates) to each instance's Liberty power, so up to 1.2
each memory was counted twice. Release 1.3 names a power view of each
memory under ``[[macro]] lib`` in each configuration: the kit's file with
the macro's internal power groups removed. The view's writer and its
comparison with the kit, from the run's log::

   power_view: build/power_views/fakeregfile_128x64.lib: 9 internal_power groups of .../fakeregfile_128x64.lib removed, 3361 characters
   power_view: build/power_views/fakeram_256x64.lib: 6 internal_power groups of .../fakeram_256x64.lib removed, 2213 characters
   power_view: PASS: fakeregfile_128x64.lib: 1 cells, 9 pins and buses, 13 timing arcs and 108 timing values equal to the kit's, 9 internal_power groups removed and nothing else
   power_view: PASS: fakeram_256x64.lib: 1 cells, 6 pins and buses, 9 timing arcs and 76 timing values equal to the kit's, 6 internal_power groups removed and nothing else

``make test-power-view`` (4 passed) shows the comparison failing on a view
whose first clock-to-output delay is 1 ps longer, on one whose first hold
arc is dropped, and on the kit's own file::

   power_view: FAIL: delay_changed.lib: differs from the kit: library(fakeregfile_128x64) / cell(fakeregfile_128x64) / bus(rdata_out) / timing() / cell_rise(fakeregfile_128x64_mem_out_delay_template) / values: the kit has "0.218, 0.218" "0.218, 0.218" (line 146), the view "0.219, 0.218" "0.218, 0.218" (line 126)
   power_view: FAIL: arc_dropped.lib: differs from the kit: library(fakeram_256x64) / cell(fakeram_256x64) / pin(we_in): only the kit has group timing() (line 175)
   power_view: FAIL: fakeregfile_128x64.lib: /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib keeps 9 internal_power groups

The configurations' differences from 1.2's are given in ``doc/release.rst``
(Release 1.3). The layouts, netlists and parasitics are those of release
1.2, and ``frozen`` judges as in 1.2.

Before this run, the three 1.3 configurations ran on the build folder of run
``release_1_2b`` (run ``power_views_1_3``, with ``--record``), which wrote
the 1.3 rows of ``runs/signoff.csv``. Their figures equal this run's.

Sign-off
--------

The start, release 1.1 from its own commit: ``record`` passed at every level,
so the start is release 1.1 (``runs/signoff/start_release_1_3.txt``).
``lock`` is not applicable there, since the tree lies inside the build
folder.

==============  ==================================================================
Configuration   Verdict
==============  ==================================================================
acc_slice       SIGNOFF PASS, 28 passed (start)
acc_drain       SIGNOFF PASS, 28 passed (start)
huia_acc        SIGNOFF OPEN, 28 passed, open: ir (start)
acc_slice_1_1   SIGNOFF PASS, 29 passed (start)
acc_drain_1_1   SIGNOFF PASS, 29 passed (start)
huia_acc_1_1    SIGNOFF OPEN, 30 passed, open: ir (start)
acc_drain_1_3   SIGNOFF PASS, 31 passed; ``frozen`` 19 of 19, ``faults`` 1 of 1,
                ``record`` 18 of 18
acc_slice_1_3   SIGNOFF PASS, 30 passed; ``frozen`` 9 of 9, ``record`` 18 of 18
huia_acc_1_3    SIGNOFF PASS, 32 passed; ``frozen`` 26 of 26, ``rebuilt`` 11 of 11,
                ``levels`` 2 of 2, ``record`` 19 of 19, ``ir`` 2 of 2
==============  ==================================================================

Release bars (``--release``): ``acc_slice_1_3`` SIGNOFF PASS (30 passed),
``acc_drain_1_3`` SIGNOFF PASS (31 passed) and ``huia_acc_1_3`` SIGNOFF PASS
(32 passed), the strip's first pass under the bars. The verdict lines are in ``runs/signoff/``
(``acc_slice_1_3.txt``, ``acc_drain_1_3.txt``, ``huia_acc_1_3.txt`` and
``start_release_1_3.txt``). ``lock`` passed at every 1.3 level, with the
locked testbench and its ``tb/pending`` (``*``) as the one list of open
items.

Release 1.3 against release 1.2
-------------------------------

Slack of each level's own sign-off run, worst over every mode and corner
(the partitions' and the top's), in ps:

==========  ===============  ===============
Level       Setup 1.2 / 1.3  Hold 1.2 / 1.3
==========  ===============  ===============
acc_slice   +16.7 / +16.7    +12.9 / +12.9
acc_drain   +31.3 / +31.3    +10.0 / +10.0
huia_acc    +63.7 / +63.7    +4.9 / +4.9
flat        +16.6 / +16.6    +5.3 / +5.3
==========  ===============  ===============

Every one of the 12 slack figures of each level's report (setup and hold,
both modes, SS, TT and FF) equals 1.2's within 0.01 ps, and so do wire
length, cells and areas.

Power at the workload, in mW (mode ``func``, corner TT; leakage is part of
the other kinds):

==========  ========  =======  ==========  =============  =======  ========  =======
Level       Release   Clock    Sequential  Combinational  Macro    Total     Leakage
==========  ========  =======  ==========  =============  =======  ========  =======
acc_slice   1.2       1.38     2.80        2.11           71.20    77.49     1.05
acc_slice   1.3       1.38     2.80        2.11           25.18    31.47     1.05
acc_drain   1.2       1.46     3.78        4.43           5.00     14.67     0.15
acc_drain   1.3       1.46     3.78        4.43           2.13     11.80     0.15
huia_acc    1.2       1.14     1.29        2.09           324.64   329.16    0.03
huia_acc    1.3       1.14     1.29        2.09           137.67   142.19    0.03
==========  ========  =======  ==========  =============  =======  ========  =======

Static drop, per level and rail:

=========================  ===============  ===============  =========
Figure                     1.2 VDD / VSS    1.3 VDD / VSS    Limit
=========================  ===============  ===============  =========
acc_slice                  0.77% / 0.66%    0.77% / 0.66%    1%
acc_drain                  0.21% / 0.21%    0.17% / 0.16%    1%
huia_acc                   3.27% / 3.18%    1.33% / 1.29%    2%
``ir-total``               4.04% / 3.83%    2.10% / 1.95%    3%
``ir-total-grid``          1.61% / 1.52%    1.12% / 1.01%    3%
=========================  ===============  ===============  =========

The sign-off's lines::

   acc_slice_1_3 drop/VDD: 0.77057 % (at most 1), 5.39 mV at clkbuf_macro_3 (43.146, 38.61)
   acc_slice_1_3 drop/VSS: 0.655 % (at most 1), 4.58 mV at clkbuf_macro_1 (12.366, 38.34)
   acc_drain_1_3 drop/VDD: 0.17471 % (at most 1), 1.22 mV at clkbuf_leaf_4_clk_core (13.77, 42.93)
   acc_drain_1_3 drop/VSS: 0.16414 % (at most 1), 1.15 mV at clkbuf_leaf_48_clk_core (40.068, 29.7)
   huia_acc_1_3 drop/VDD: 1.3286 % (at most 2), 9.3 mV at u_slice3 (605.232, 60.984)
   huia_acc_1_3 drop/VSS: 1.2943 % (at most 2), 9.06 mV at u_slice0 (86.832, 60.6)

The slice's worst points are the rails of two clock buffers, so its drop
did not move; the memories' nodes rose from 696.5 to 698.8 mV
(``g_bank[0].u_bank.u_macro_high.u_macro``, VDD). The drain's worst point
moved from the table macro to a clock leaf buffer. The strip's two
``tool:`` rows are removed, since nothing fails under them (the sign-off
said so in run ``power_views_1_3``), and ``tb/pending`` is the locked list
alone. ``make grid-drop`` reads the top at 1.28% and 1.24% with the
sign-off's load (within 3.4% and 4.4% of it) and at 0.35% on both rails
with each partition's current spread along its stripes
(``runs/huia_acc_ir_load.rst``).

Own checks
----------

Every own check of ``make signoff`` passed, on the run's layouts and the
1.3 sign-off runs:

=============================  ==============================================================
Check                          Result
=============================  ==============================================================
``flat-timing``                setup +16.6 ps (SS), hold +38.8 ps (SS) and +5.3 ps (FF), both
                               modes, as in 1.2
``port-groups``                18 groups within 5 ps of flat timing (at most 2.0 ps apart)
``view-check``                 18 groups and 925 ports pessimistic by 0.35 to 3.74 ps,
                               optimistic nowhere
``clock-slew``                 worst 63.7 ps (slice), 71.9 ps (drain), 72.5 ps (top) at SS
``ir-total``                   2.099% (VDD) and 1.949% (VSS) against 3%; it failed in 1.2
``ir-total-grid``              1.118% and 1.008%
``grid-drop``                  solver's load 1.28% and 1.24% (-3.4% and -4.4% from the
                               sign-off), spread load 0.35% and 0.35%
``scan-shift``                 23 chains shift, 28,745 flops, the longest 1,407
``x-check``                    no control output unknown after reset, RTL and netlist
``instance-coverage``          every instance at 98.46% of lines and 97.89% of branches or more
``vt-share-final``             SLVT 4.5%, 7.7% and 9.3%
``power-view-check``           both views equal to the kit's file but for the internal power
``test-power-view``            4 passed, 0 failed
=============================  ==============================================================

The floorplan checks, the spare-cell checks, the coverage proofs, the
mask-change report (M2, V1, V2 and M3 changed in the drain and the strip,
as in 1.2), the Liberty comparison of the drain's views against 1.1
(largest change +2.41, +0.92 and +1.46 ps) and the bad-input cases of every
own check (spare check 7, mask cases 9 and 2, Liberty 6, hand-off 9, top
scripts 15, metal wiring, view check) passed as well.

Not checked
-----------

The memories' power is the specification's estimate and their timing the
kit's typical view with a 10% derate, so every figure through a memory is an
estimate. The power views change only the power: the comparison reads every
attribute, group and table of both files, not the timer's use of them, and
the timer's use is shown by the slacks above.
