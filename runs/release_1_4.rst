Release 1.4: the fabric reset mended, the top laid out again
============================================================

Run ``release_1_4``. ``make -k signoff THREADS=10`` ran in a fresh clone of
commit ``4522dd0``, placed beside the project's own checkout so that the
sign-off found the locked limits and the locked testbench, with an empty
``build/``. It unpacked release 1.1's commit ``81dc247`` into
``build/start_1_1`` and ran its own ``make signoff-huia_acc signoff-1_1``
there. Then, in the clone itself, it wrote the memories' power views,
resynthesized the drain, patched release 1.1's routed drain as release 1.2
does (``make metal-eco``), signed off the drain with ``acc_drain_1_3.toml``,
wrote its views from that run's parasitics, signed off release 1.1's slice
with ``acc_slice_1_3.toml``, synthesized the mended top, laid it out in
``build/layout_1_4`` (``make layout-1_4``), wrote the strip's parasitics and
its hand-off, signed off the strip with ``huia_acc_1_4.toml`` and ran the own
checks. It took 142 minutes, of which the start took about 75. The
commits after ``4522dd0`` change documents and run records only.

``make -k signoff`` ended with exit status 0: every sign-off run and every own check passed.

The run repeats the checkout's own build of the same commit exactly: the
top's synthesized netlist and its routed DEF are byte-equal, and the 11 text
views that the hand-off wrote equal ``views/`` byte for byte.

Sign-off
--------

The start, release 1.1 from its own commit: ``record`` passed at every level,
so the start is release 1.1 (``runs/signoff/start_release_1_4.txt``).

==============  ==================================================================
Configuration   Verdict
==============  ==================================================================
acc_slice       SIGNOFF PASS, 28 passed (start)
acc_drain       SIGNOFF PASS, 28 passed (start)
huia_acc        SIGNOFF OPEN, 28 passed, open: ir (start)
acc_slice_1_1   SIGNOFF PASS, 29 passed (start)
acc_drain_1_1   SIGNOFF PASS, 29 passed (start)
huia_acc_1_1    SIGNOFF OPEN, 30 passed, open: ir (start)
acc_drain_1_3   SIGNOFF PASS, 31 passed; ``frozen``, ``faults`` and ``record``
                passed, as in release 1.3
acc_slice_1_3   SIGNOFF PASS, 30 passed; ``frozen`` and ``record`` passed
huia_acc_1_4    SIGNOFF PASS, 31 passed; ``crossings`` 9 of 9, ``gatesim`` 24
                of 24, ``rebuilt`` 11 of 11, ``levels`` 2 of 2, ``record`` 19
                of 19, ``ir`` 2 of 2
==============  ==================================================================

The verdict lines are in ``runs/signoff/`` (``acc_drain_1_3_release_1_4.txt``,
``acc_slice_1_3_release_1_4.txt``, ``huia_acc_1_4.txt`` and
``start_release_1_4.txt``). ``lock`` passed at every 1.4 level, with the
locked testbench and its ``tb/pending`` (``*``) as the one list of open
items. Release bars (``--release``) in the same clone after the run:
``huia_acc_1_4`` SIGNOFF PASS (31 passed), ``acc_drain_1_3`` SIGNOFF PASS (31
passed) and ``acc_slice_1_3`` SIGNOFF PASS (30 passed).

Release 1.4 against release 1.3
-------------------------------

The partitions are release 1.3's, and their runs gave release 1.3's figures
(``record``). The top, by its sign-off and flat timing, in ps:

=====================  ===============  ===============
Figure                 1.3              1.4
=====================  ===============  ===============
Top setup, SS          +63.7            +13.4
Top hold, FF           +4.9             +14.6
Flat setup, SS         +16.6            +13.3
Flat hold, SS / FF     +38.8 / +5.3     +38.8 / +12.7
=====================  ===============  ===============

The worst setup path of the top's run and of flat timing runs from
``scan_in[20]``, whose functional-mode budget is half the period, to the
first flop of the top's chain 20. The top draws 4.63 mW (1.12 clock, 1.29
sequential, 2.21 combinational, 0.03 leakage) of the strip's 142.30 mW, and
its grid drops 1.3287% (VDD) and 1.295% (VSS)::

   huia_acc_1_4 drop/VDD: 1.3287 % (at most 2), 9.3 mV at u_slice3 (605.232, 60.984)
   huia_acc_1_4 drop/VSS: 1.295 % (at most 2), 9.06 mV at u_slice0 (86.832, 60.6)

Own checks
----------

Every own check of ``make signoff`` passed, on the run's layouts and the
runs of 1.3 (partitions) and 1.4 (strip):

=============================  ==============================================================
Check                          Result
=============================  ==============================================================
``flat-timing``                setup +13.3 ps (SS), hold +38.8 ps (SS) and +12.7 ps (FF), both
                               modes; every driven net with parasitics, 1,697 drivers
                               without a load left out
``port-groups``                18 groups within 5 ps of flat timing (at most 2.0 ps apart)
``view-check``                 18 groups and 925 ports pessimistic by 0.19 to 3.93 ps,
                               optimistic nowhere
``clock-report``               spread of the levels' means 8.5 ps (SS) and 5.7 ps (FF)
``clock-slew``                 worst 63.7 ps (slice), 71.9 ps (drain), 60.7 ps (top's own
                               pins) at SS
``hold-buffers``               2,491 hold buffers at the top, 1,581 on input ports to a
                               partition
``ir-total``                   2.099% (VDD) and 1.950% (VSS) against 3%
``ir-total-grid``              1.119% and 1.008%
``grid-drop``                  solver's load 1.28% and 1.24% (-3.4% and -4.4% from the
                               sign-off), spread load 0.35% and 0.35%
``scan-shift``                 23 chains shift, 28,747 flops, the longest 1,407
``x-check``                    no control output unknown after reset, RTL and netlists
``fabric-reset-cases``         the directed cases pass, the planted fault fails (8 errors)
``instance-coverage``          every instance at 98.46% of lines and 97.89% of branches or more
``vt-share-final``             SLVT 4.5%, 7.7% and 10.0%
``check-floorplan-*``          0 failed at every level; channels 10.4 um, south 11.9 um
``spare-check-*``              0 failed; worst reach 22.9, 22.9 and 52.6 um
``power-view-check``           both views equal to the kit's file but for the internal power
=============================  ==============================================================

The coverage proofs, the mask-change report of the drain against 1.1 (M2,
V1, V2 and M3 changed, as in 1.2), the Liberty comparison of the drain's
views against 1.1 (largest change +2.41, +0.92 and +1.46 ps) and the
bad-input cases of every own check (spare check 7, mask cases 9 and 2,
Liberty 6, hand-off 9, top scripts 16, metal wiring, power views 4, view
check) passed as well.

Not checked
-----------

The directed fabric reset cases run on the
RTL only. The asynchronous assertion of the reset into the bridge's load
cannot be simulated, and the sign-off's ``crossings`` check and ``make
reset-fanout`` stand for it on the netlists. The memories' power is the
specification's estimate and their timing the kit's typical view with a 10%
derate, so every figure through a memory is an estimate.
