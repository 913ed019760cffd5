Fabric reset in the AHB slave
=============================

Runs ``fabric_reset_1_4`` (RTL, testbench and netlists) and
``huia_acc_route_1_4`` (the top laid out again, its sign-off and flat
timing), on the checkout's build folder.

Faults
------

Two faults of the top's fabric domain, both in ``rtl/top/ahb_slave.sv`` and
the reset wiring in ``huia_acc``:

* A fabric reset that falls in the first cycle of an ERROR took the ERROR
  back. The sequencer's reset branch cleared ``error_q`` and loaded
  ``ready_q`` from the bus in every state, so after the next edge the slave
  answered ``ahb_hresp`` 0 with ``ahb_hreadyout`` 0, a wait state after a
  first ERROR cycle. The locked testbench's ``reset_fabric`` now cuts the
  first ERROR cycle of a size-0 and a size-1 write at eight points, and
  failed on release 1.3's RTL::

     BENCH ERROR [reset_fabric] edge 2435: ERROR response to 024 lost its second cycle
     ... 8 errors
     BENCH FAIL

* The slave took ``~rst_fabric_sync_n``, the reset synchronizer's output,
  which falls at once with ``rst_fabric_n``, into ``in_reset``. That gated
  ``access_start``, the bridge's ``load``, and selected the next state of the
  sequencer and of ``phase_fresh`` and ``phase_cut``. A fall inside the
  setup and hold windows of those flops could load the request at one edge
  while some held address, direction and data flops kept the previous
  write's values, which the core half then performed. Simulation cannot show
  it, since every flop sees the change at the same instant.

Fix
---

The slave takes the fabric reset only from the tree register ``rst_fabric``.
The first edge after the fall (F1) then runs as usual, and the reset acts at
F2. Three cases of the reset rows needed more than that, and each was seen to
fail in a trial copy with the registered reset alone:

* An OKAY completion registered at F1 would end an access in progress at the
  fall. ``finish_q`` marks the cycle after a bridge completion, and
  ``ahb_hreadyout`` is withheld in it while ``rst_fabric`` is high, so the
  access ends with ERROR after the reset. Without it the testbench failed
  with "write in progress when rst_fabric_n fell at 1480.875 ns ended OKAY".
* An address phase taken at F1 lies in the reset and must be performed after
  it. ``phase_first`` marks a data phase in its first cycle, which nothing
  can have started when ``rst_fabric`` is high in it, so the reset holds it as
  fresh. Without it the testbench failed with "write 00000007 to 020 ended
  ERROR, expected OKAY".
* A first ERROR cycle registered at F1 would lose its second cycle at F2.
  ``ahb_hresp`` is withheld in that cycle, which then is an OKAY wait state,
  and the access ends with a whole ERROR after the reset. No case of the
  locked testbench reaches this, so ``tests/fabric_reset`` holds directed
  cases that do (below).

The synchronizer's output now reaches one register input, the tree
register's, as the SDC's reset comments and the sign-off's ``[[crossing]]``
reasons say. ``make reset-fanout`` on the synthesized netlists (all three
levels, the partitions' of release 1.3)::

   before (release 1.3's top)
   reset_fanout: u_core_reset_sync.stage_second$_DFF_PN0_/QN: 1 register inputs through 2 cells
   reset_fanout: u_fabric_reset_sync.stage_second$_DFF_PN0_/QN: 51 register inputs through 119 cells
   after (release 1.4's top)
   reset_fanout: u_core_reset_sync.stage_second$_DFF_PN0_/QN: 1 register inputs through 2 cells
   reset_fanout: u_fabric_reset_sync.stage_second$_DFF_PN0_/QN: 1 register inputs through 2 cells

Before the mend the 51 were ``rst_fabric``, ``bridge_request``, the 43 held
address, direction and data flops of the bridge, the sequencer's ``state``
(2), ``ready_q`` and ``error_q``, and ``phase_fresh`` and ``phase_cut``.

Tests
-----

``make bench`` passes every test on the mended RTL, ``reset_fabric`` with
the new case among them, and so does the sign-off's ``bench`` (Verilator),
after which the testbench's pending row for the bench was removed.

``make fabric-reset-cases`` drives the strip alone with a fall of
``rst_fabric_n`` at 64 points, 0.25 ns apart from 0.9 ns before the address
phase of a ``TABLE_SCALE`` write, for sizes 0 and 2, and a second reset at 40
points after the release of a first one that holds a write. It checks the
ERROR's two cycles at every edge, ``ahb_hresp`` and ``ahb_hrdata`` at 0 from
F2, and that ``TABLE_INDEX`` advances once or not at all, never for size 0,
and once for every OKAY. On the mended RTL:

=====================================  =====================================
Fall of ``rst_fabric_n``               Outcome
=====================================  =====================================
size 0, anywhere                       ERROR, no effect (64 points)
size 2, before the address phase       OKAY, performed after the reset
                                       (4 points)
size 2, first data phase cycle         ERROR, loaded at F1 and performed once
                                       (8 points)
size 2, later, before the last cycle   ERROR, performed once (37 points)
size 2, last cycle or later            OKAY (15 points)
second reset before the first's        OKAY, performed once after the last
internal reset ends                    reset (23 points)
second reset in the cycle after it     ERROR, performed once (17 points)
and later
=====================================  =====================================

The same cases fail on release 1.3's RTL (7 lost second cycles) and on each
trial copy above, and ``make fabric-reset-cases`` shows them failing on a
copy with the first ERROR cycle shown at F1 (``tests/faults``, 8 errors).

Layout
------

The top was laid out again from the mended RTL (``make layout-1_4``), with
release 1.1's flow and settings unchanged, around release 1.1's slice and
release 1.2's drain with their views from the sign-off runs of 1.3
(``acc_slice_1_3`` and ``acc_drain_1_3``, SIGNOFF PASS again on this build).
Synthesis gave 3,611 cells. Stage by stage, at SS for setup and FF for hold
(the flow's own timing, then the sign-off's):

============================  ===========  ===========  ==================
Stage                         Setup (ps)   Hold (ps)    Other
============================  ===========  ===========  ==================
Placement, ideal clocks       -106.4       -1.9         TNS -172.5 ps
After the tree and repair     +13.5        +20.0        1,200 hold buffers
Global route                                            509 gcell edges over
                                                        the adjusted
                                                        capacity (641 in
                                                        1.1), all with free
                                                        tracks
Routed, extracted             +18.0        +14.9        0 router violations
Repair on the extracted       no change                 nothing under 0 ps
layout
Sign-off (``huia_acc_1_4``)   +13.4        +14.6        SIGNOFF PASS, 30
                                                        passed
Flat timing, both modes       +13.3        +12.7        +38.8 ps hold at SS
============================  ===========  ===========  ==================

The sign-off's ``crossings`` check passes 9 of 9 with the mended reasons,
``gatesim`` 24 of 24 and ``rtl`` 6 of 6 on the mended netlists, so the
testbench's pending rows for them were removed. ``equiv`` proves the routed
top equal to the RTL. The top draws 4.63 mW of the strip's 142.30 mW, and
its grid drops 1.33% (VDD) and 1.295% (VSS), as in 1.3. The setup margin is
smaller than 1.3's top (+63.7 ps) and the hold margin larger (+4.9 ps
there). The worst setup path of both the sign-off and flat timing runs from
``scan_in[20]``, whose functional-mode budget is half the period, to the
first flop of the top's chain 20 (``u_reg_bridge_core.bridge_rdata[27]``,
scan input).

Flat timing
-----------

``scripts/flat_timing.tcl`` now counts the drivers that
``report_parasitic_annotation -report_unannotated`` lists and fails on any
whose net has a load. On this strip it lists 1,697 drivers at every corner
and mode, none with a load: the spare cells' outputs (1,337 in the partitions
and 182 at the top), 96 unused outputs of other cells (74 adder carry
outputs, 10 read data bits of the table macro and 12 gates' outputs), 79
buffers at the top that the flow leaves without a load (release 1.0's and
1.1's tops have the same 79), and ``ahb_haddr[1:0]`` and ``ahb_htrans[0]``.
With ``u_slice3``'s parasitics left out, as ``make test-top-scripts`` now
does, every session fails::

   flat_timing: FAIL: func slow: 23270 driven nets without parasitics, first u_slice3/_15407_/Y
   flat_timing: pass: func slow setup: WNS 16.6 ps, TNS 0.0 ps
   flat_timing: FAIL: func fast hold: WNS -8.9 ps, TNS -90.0 ps

Setup reads 3.3 ps better without the slice's wires, which is the blind spot
that the old check left. On the full parasitics::

   flat_timing: pass: func slow: every driven net has parasitics, 1697 drivers without a load left out
   flat_timing: pass: func slow setup: WNS 13.3 ps, TNS 0.0 ps
   flat_timing: pass: func slow hold: WNS 38.8 ps, TNS 0.0 ps
   flat_timing: pass: func fast hold: WNS 12.7 ps, TNS 0.0 ps
   flat_timing: pass: shift slow setup: WNS 3794.2 ps, TNS 0.0 ps
   flat_timing: pass: shift fast hold: WNS 12.7 ps, TNS 0.0 ps

Hand-off
--------

Two of the hand-off's own checks failed on the new layout and were mended in
their settings, with the reasons in ``flow/handoff.mk``:

* The hand-off constraints read ``core{n}_ready`` setup at SS 3.9 ps (4.1 ps
  in OpenSTA) below flat timing, where no pessimism was allowed. They credit
  every output with the least clock credit of its clock (32.0 ps), and flat
  timing credits ``core0_ready`` and ``core1_ready`` 37.3 ps. On 1.3's top
  this showed on hold alone. The check now allows 5.5 ps there, as on hold.
* The strip's timing views read ``ahb_hrdata`` hold at FF 0.19 to 0.29 ps
  optimistic on 20 ports, against none allowed. The views written without a
  guard read up to 1.71 ps optimistic there (0.77 ps for setup), more than
  the guard of 1.5 ps. With 2.0 ps every port reads pessimistic, by 0.19 to
  3.93 ps.

What was not run
----------------

No testbench case can show the asynchronous assertion into the bridge's
load; the sign-off's ``crossings`` check and ``make reset-fanout`` stand for
it on the netlists. The directed cases run on the RTL only, not on the
routed netlist.
