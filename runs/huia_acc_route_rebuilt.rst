Top rebuilt from the current netlist
====================================

The strip top was laid out again on the committed flow, from the current top
netlist and the views of the partitions ``acc_slice_route_6`` and
``acc_drain_route_4``, and judged by a whole sign-off run. You can repeat it
from the project root::

   make top-layout top-eco bump-sources-check
   signoff run signoff/huia_acc.toml --record

Stale netlist
-------------

The first whole run of the top failed its register check (130 of 1,040
registers differ from the RTL) and two gate-level runs (``reset_fabric`` and
``reset_both``, a write in progress when ``rst_fabric_n`` fell ended OKAY).
Neither was a fault of the RTL or of synthesis. ``top-floorplan`` took the
netlist that the flow had copied into its results folder, and nothing copied
the current one there, so the routed top came from a copy that was older
than the last changes to the AHB slave and the layer registers. An
equivalence run on that layout showed it::

   fail registers: 131 of 1041 registers' next states differ from the synthesised netlist
   note: 2 registers of the synthesised netlist have no partner: u_ahb_slave.phase_cut, u_layer_regs.table_waiting

``top-floorplan`` now depends on the copy of the current netlist, and the
register check, the equivalence check and every gate-level run pass on the
rebuilt top. The seed-3 runs that had stopped on the drain port's queue
assertion pass as well (see ``runs/verification_2.rst``).

Setup after routing
-------------------

The routed top missed setup at SS on one path, from ``u_slice1`` to the
output ``core1_ready``, through nine hold buffers that the global route's
hold repair had added::

   u_slice1/core_ready (acc_slice)          367.1  706.8 ^
   hold14759 ... hold15746 (9 x BUFx2/BUFx4)
   core1_ready (out)                                1132.7
   slack (VIOLATED)                                  -25.9

On the extracted layout the same port had 137.2 ps of hold slack at FF, so
most of the buffers were not needed. The first ECO stage repaired broadly
(``repair_design`` and both ``repair_timing`` runs), rerouted 2,604 nets and
left 668 shorts, which stopped the extraction. The ECO stage now takes hold
buffers off each path that misses setup until the path has 10 ps
(``ECO_SETUP_MARGIN``) or the hold margin runs out, and repairs only what
still fails::

   ECO before: slow setup -25.9 ps, TNS -25.9 ps, hold 47.8 ps; fast setup 245.9 ps, TNS 0.0 ps, hold 15.8 ps
   ECO: took 2 hold buffers off the path to core1_ready: hold14759 hold14760
   ECO: rerouting 1 nets.
   ECO after: slow setup 8.7 ps, TNS 0.0 ps, hold 47.8 ps; fast setup 245.9 ps, TNS 0.0 ps, hold 15.8 ps

Results
-------

======================================  ==============  =============  ==========
Figure                                  First top run   Rebuilt top    Limit
======================================  ==============  =============  ==========
Die (um)                                693.8 x 114.5   675.2 x 112.1  6:1
Setup, worst of both modes (ps)         +18.6           +38.3          0
Hold, worst of both modes, FF (ps)      +8.1            +15.0          0
Clock skew (ps)                         20.4            21.3
Global route, excess over the adjusted  1,143           561            no real
capacity (tracks)                                                      overflow
Router and DRC markers beyond stock     0 and 0         0 and 0        0
Register check and gate-level runs      fail            pass
Static drop, VDD / VSS                  3.47% / 3.55%   3.27% / 3.18%  2%
======================================  ==============  =============  ==========

The sign-off run passed 27 checks. Two failed only because their pending
rows were stale (``gatesim`` and ``record``), and those rows are gone. The
DRC deck took 23 of the run's 25 minutes.

Static drop
-----------

The bump feed points now come from ``scripts/bump_sources.py``, each bump a
16 um pad that feeds every M9 strap of its rail under it (10 points a bump
in place of 3). The drop fell only from 3.47% to 3.27%. The currents that the
run wrote (``ir/VDD.current.csv``) show the cause: the drop solver takes each
partition's whole current at one node at the partition's centre. Of the
current through the M6-M7 vias, 97.3 mA of ``u_slice0``'s 110 mA crosses
within a 20 um band around its centre, and the largest single via current is
7.3 mA at x = 468.28 um, the centre of ``u_slice2`` (404.35 to 531.36 um). A
slice draws its current over its 22 M6 pin stripes, which span its whole
width. The item stays open as a fault of the tool in ``signoff/pending``,
and ``make grid-drop`` stands in with the partitions' current spread over
their pins.

Port margins for flat timing
----------------------------

Flat timing across both levels (``make flat-timing``, each level's netlist
and sign-off SPEF) failed on this layout where the top on the partitions'
views passed::

   flat_timing: FAIL: func slow setup: WNS -22.3 ps, TNS -22.3 ps
   flat_timing: FAIL: func fast hold: WNS -7.3 ps, TNS -17.1 ps

The setup miss was ``core2_ready`` behind seven more stacked hold buffers,
and the hold misses were ``spad_ready`` into the drain's skid stage
(-7.3 ps) and 17 ``core0_data`` inputs into ``u_slice0`` (-1.0 ps at most).
The same paths read +8.7 ps and +15.8 to +23.4 ps on the views. Flat timing
takes the port budgets from the mean clock arrival of every register, the
partitions' 27,000 flops among them, where the top's run takes the mean of
the top's own flops, and the partitions' views read hold at their pins some
25 ps better. The ECO stage now leaves those margins on the ports: it takes
hold buffers off every path under 40 ps of setup as far as hold allows, and
puts hold buffers in front of the partition pins of every input port under
35 ps of hold as far as setup allows::

   ECO: 283 input ports under 35 ps of hold at a partition pin, 4 paths under 40 ps of setup.
   ECO: took 3 hold buffers off the path to core1_ready: hold14759 hold14760 hold14761
   ECO: took 2 hold buffers off the path to core2_ready: hold14765 hold14766
   ECO: spad_ready gets 1 of 2 hold buffers, since setup leaves no more room
   ECO: put 299 hold buffers in front of partition pins of 283 input ports
   ECO: rerouting 586 nets.
   ECO after: slow setup 42.7 ps, TNS 0.0 ps, hold 47.8 ps; fast setup 245.9 ps, TNS 0.0 ps, hold 17.2 ps

===================================  =================  ================
Figure                               Before (rebuilt)   After (ports)
===================================  =================  ================
Sign-off setup, SS (ps)              +38.3              +60.2
Sign-off hold, FF (ps)               +15.0              +16.6
Flat setup, SS (ps)                  -22.3              +14.8
Flat hold, FF (ps)                   -7.3               +5.0
Cell area (um2)                      1,832.1            1,853.5
===================================  =================  ================

The sign-off figures after the ECO come from a run of the sign-off's timing,
bench, size, layout, power and constraint checks (``--only``, recorded); the
whole run on this layout is the one that ``make signoff`` makes.

What went unchecked
-------------------

Flat timing rests on one extraction per level with the rules of the
sign-off run. The run that set the ECO's margins measured them on this one
layout, so they are margins for it and are not derived.
