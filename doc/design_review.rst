====================
Design review record
====================

The plan of Huia-ACC was reviewed against the requirements before design work
started, by working concrete cases through it. Every entry below is a fault
with the case that shows it, the change that followed or the reason for none,
and the test or run that covers it. DR-01 to DR-13 come from the first
review, DR-14 to DR-18 from the review of the changes it caused, DR-19 to
DR-27 were found while the specification was written, DR-28 while the
protocol was modelled, DR-54 to DR-59 by reading release 1.0 and its
hand-off folder as the team that receives the strip, DR-60 by reading
release 1.1 in the same way, DR-61 to DR-64 are the risks of the
metal-only fix of release 1.2, DR-65 was found by reading release 1.2's
power figures, and DR-66 to DR-73 by working cases through release 1.3's
specification, reset rows and own checks.

Bench runs are named by their ``+test`` value (``make bench`` runs them all),
and ``make drain-bench`` runs the drain's own testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - Drain reads had no flow control. Holding ``spad_ready`` low for 100
       cycles left about 15 words still on their way from a far slice while
       the packer, lanes and one register could hold 14, so read-cleared
       words were lost. A four-entry window alone gave a far slice 0.4 words
       a cycle.
     - high
     - Tagged reads against credits of a 16-entry response buffer, per-bank
       request queues in the slice with responses in completion order, and
       lanes and packer stalled behind a skid stage.
     - ``backpressure`` (``spad_ready`` low at every packer fill level,
       every result checked), ``workload`` figures
   * - DR-02
     - Granting the next band only after the last read-clear left 12 idle
       cycles per band of 128 words (3.66 results a cycle), which a 4-lane
       drain cannot recover. Overlapping bands with one parameter set gave
       the last words of a band the next band's bias and scale.
     - high
     - The next grant is taken when the last request issues, requests and
       responses carry their band, every lane has two parameter sets, and the
       drain has separate response inputs.
     - ``workload`` (``results_per_cycle``, ``psum_beats_per_cycle``),
       ``band_switch`` between the far west and far east slices with
       different parameters
   * - DR-03
     - The accumulator SRAMs were never cleared. After power-up, a core
       reset in mid-traffic or scan shift, the first band of every slot was
       added onto unknown data. The stock macro models OR their writes, so a
       read-clear cleared nothing in simulation.
     - high
     - A clear sweep of 128 cycles after every core reset with ``ready`` and
       credits held at 0, macro enables forced off during shift, and the
       project's own macro models (overwrite, X at start, old data on a read
       of the row being written).
     - ``reset_core``, ``reset_both`` (first band after the reset starts
       from zero), bench on the netlist from random and all-ones starts
   * - DR-04
     - The south channel under the drain had to carry the link between
       ``u_slice1`` and ``u_slice2`` both ways (about 280 nets), a response
       bus (129) and scan and configuration (about 30), against about 330
       tracks of M4 and M6 in 12 um.
     - high
     - The link passes through a register station inside the drain, and the
       responses enter the drain on its west and east edges.
     - global route of the top
   * - DR-05
     - A token sent as a transfer of its own cost the core a cycle per band:
       512 beats and one token give 3.992 beats a cycle, below 4.0.
     - medium
     - ``done`` rides on the band's last data beat, and token-only copies
       use the links, which have spare cycles.
     - ``workload`` (``psum_beats_per_cycle``)
   * - DR-06
     - At 5 lanes, lane k takes channel (t+k) mod 4 in cycle t, so a fixed
       entry per lane is wrong three cycles in four, and eight words of four
       results no longer fill a write.
     - medium
     - At 5 lanes the lanes share the band's four entries through a rotating
       select, and the packer aligns five bytes a cycle into 32-byte writes.
     - synthesis record at 4 and 5 lanes
   * - DR-07
     - An end slice's outer credit input tied to 1 made a plain credit
       counter wrap to 0 within cycles. The token copy to the missing
       neighbour then waited forever, no band was released and every core
       stopped. Tied to 0, the same happened once the credits were used up.
     - medium
     - Credit counters saturate at the FIFO depth, so a tied-1 input holds
       the counter full.
     - ``end_slices`` (more bands per slot than the counter's range, with
       long idle gaps), coverage exclusion note for the saturation logic
   * - DR-08
     - M6 is horizontal, so signal pins on M6 can never sit on a north or
       south edge, and the pin placer moved them off the side the core ports
       need.
     - medium
     - Signal pins on M5 on the north and south edges and on M4 on the east
       and west edges, supply pins on M6.
     - floorplan check (pin sides), pin-order check
   * - DR-09
     - Every pin of ``fakeram_256x64`` is on one edge, so no legal
       orientation faces the pins south toward the lanes as planned.
     - medium
     - The table macro is placed R0 in the drain's north-east corner with
       its pin edge toward the interior and the entry registers beside it.
     - floorplan check (macro orientation)
   * - DR-10
     - A slice of 120 x 84 um at 52%, after its macros, 4,000 scan flops and
       7 to 10 points of growth, left 0.03 to 0.05 um2 for each of 16,000
       other cells, less than an inverter.
     - medium
     - First cut of 130 x 88 um per slice, with the die still 6:1 (the
       drain is resized by DR-21).
     - floorplan check (utilization) at the first full run, die area at
       RTL freeze
   * - DR-11
     - A bank's stage and forward registers (275 scan flops), four 32-bit
       adders and the select need 185 to 220 um2, 55% to 82% of an 8 to
       10 um channel before growth, beside about 290 macro pins.
     - medium
     - A 14 um channel between the two macros of a bank holds the adders,
       forward registers and select, with stage A in the band above.
     - placement density and global route of the slice on the trial
       netlist
   * - DR-12
     - Sign-off allowed 1.5 times the cell figure, which was itself twice
       each estimate, so a level could grow to three times its estimate.
     - medium
     - ``size_ratio = 1.0`` in every limits file. A utilization goal in the
       limits was not taken, because the sign-off figure counts the bounding
       box. The floorplan check measures utilization instead.
     - size check at every level
   * - DR-13
     - One chain for the top's core domain held 1,200 to 1,600 flops and the
       fabric chain about 100, against chains of about 1,000 elsewhere.
     - medium
     - Two chains for the top's core domain, 21 chains in all, with their
       expected lengths stated.
     - scan shift simulation, which reports every chain's length
   * - DR-14
     - ``u_slice0`` and ``u_slice1`` shared the drain's one west response
       input. S0's words take 8 cycles to arrive and S1's 6, so with two
       bands released together a word of each arrived in one cycle and two
       words were lost after their read-clear. Two bank queues of one slice
       could also issue in one cycle onto the slice's single response port.
     - high
     - The drain takes one response input per slice. At most two bands are
       in flight, so at most two inputs are valid in a cycle, and each slice
       issues at most one drain read a cycle.
     - ``collisions``, ``band_switch``
   * - DR-15
     - The drain did not know which four of the 256 channels a band holds.
       For a layer of 96 channels (24 groups) the sequence number alone maps
       to the wrong entries in either band order, because group-major and
       row-major layers need different mappings.
     - high
     - ``LAYER.GROUPS_M1``, ``LAYER.ORDER`` and ``LAYER.ROWS_M1``, and
       sequence, group and row counters per slice, cleared at layer start.
     - ``band_switch``, ``registers``
   * - DR-16
     - A fabric reset during a register write cleared the bridge's held
       address and data while the core half still saw the synchronized
       request, so a wrong value went to a wrong core register.
     - high
     - The bridge's holding flops have no reset and load only when the
       request and the synchronized acknowledge are both low.
     - ``reset_fabric``, ``reset_both``
   * - DR-17
     - An AHB write in the first cycle after ``rst_fabric_n`` rose was
       acknowledged while the slave was still in its internal reset, and
       lost.
     - medium
     - The address-phase flops have no reset, and ``ahb_hreadyout`` stays
       low for that data phase until the internal reset ends, after which
       the access is performed.
     - ``reset_fabric``
   * - DR-18
     - A five-lane drain cannot deliver five results a cycle, because the
       strip finishes one word of four results a cycle.
     - medium
     - ``DRAIN_LANES`` is fixed at 4. The value 5 still elaborates, for the
       cell count only.
     - synthesis record of both counts
   * - DR-19
     - A token commits two edges after its item leaves the FIFO head. Core 1
       sends its done beat for slot 0 at E0 and a beat of its next band for
       slot 0 at E1. The second beat reaches the head after E2, finds the
       ``done`` bit still clear (it is set at E4) and enters stage A at E3,
       so it is added into the band about to be released.
     - high
     - The source and slot are marked done when the done item leaves the
       FIFO head, which holds the very next item. The token is still
       reported at commit.
     - ``collisions`` (a done beat followed in the next cycle by the next
       band's beat for the same slot, from the core and over each link),
       ``random``
   * - DR-20
     - With a response input per slice (DR-14), the cut of the south channel
       just west of the drain carries the responses of ``u_slice0`` and
       ``u_slice1`` (266 nets), their requests (28), tokens and slot frees
       (24), the register bridge (about 75), scan (about 26), configuration
       and reset (6) and the clock trunk, about 430 nets against about 330
       tracks of M4 and M6.
     - medium
     - The south channel holds no standard-cell rows, so M2 adds about 250
       tracks (about 580 in all). Repeaters and stations sit in the vertical
       channels. The layer registers and the core half of the bridge sit
       beside the drain, so the configuration buses stay off the cut.
     - global route of the top
   * - DR-21
     - The drain's registers come to about 4,800 flops (the response buffer
       alone has 2,048), not the 2,000 that its two chains of 1,000
       assumed. In 66 x 88 um at 56% less 7 to 10 points, after the macro
       and 1,750 um2 of scan flops, 13,200 other cells get 0.017 to
       0.030 um2 each.
     - medium
     - First cut of 84 x 88 um for the drain and 12 um for the west region,
       which keeps only the AHB slave, the fabric half of the bridge and the
       reset synchronizers. The die becomes 656 x 108 um (6.07:1).
     - floorplan check (utilization) at the first full run, flop count of
       the first synthesis
   * - DR-22
     - The drain's two chains hold about 2,400 flops each, twice the slice
       chains, and set the shift time of the strip (about 24 us a load at
       100 MHz against 11 us).
     - low
     - None in this revision. The chain count is part of the port lists of
       the drain and the top, and only test time is affected. It is
       revisited with the flop count of the first synthesis.
     - scan shift simulation (chain lengths)
   * - DR-23
     - For x = -1000, bias 0, scale 1 and shift 60 the exact result is 0,
       but a 50-bit datapath cuts the rounding constant 2^59 to zero and the
       arithmetic shift leaves -1, so the result is -1 with ReLU off.
     - medium
     - The specification states that r is 0 for every shift of 49 or more,
       and a datapath narrower than n+1 bits must force it.
     - ``random`` with shifts up to 63, checked against the reference
       model
   * - DR-24
     - A ``TABLE_SCALE`` write is in its data phase, and the core half has
       performed it, when ``rst_fabric_n`` falls. The reset-less
       address-phase flops still hold the access. If every held access is
       performed after the reset, the table receives the entry twice and
       ``TABLE_INDEX`` advances by 2.
     - medium
     - A flag loaded with the internal reset state at every address-phase
       capture marks the accesses taken during or just after the reset.
       Only those are performed. An access captured before the reset ends
       with ERROR after it.
     - ``reset_fabric`` (reset in every cycle of a transfer)
   * - DR-25
     - After power-up the reset-less address-phase flops can hold a valid
       write. If ``ahb_hready`` is fed only from ``ahb_hreadyout``, which is
       then 0, the flops never reload and the random write is performed when
       the reset ends.
     - low
     - The integration notes require ``ahb_hready`` to be 1 at a
       ``clk_fabric`` edge during the reset with no access to the strip,
       which an AHB interconnect in reset provides.
     - ``reset_fabric`` from a random start state
   * - DR-26
     - With ``core_ready`` cleared at A3 by the slice's boundary-registered
       reset, a core handshake at A3 is taken in a cycle in which the slice
       is already in reset, and dropped.
     - low
     - ``core_ready`` is cleared from the ``rst_core`` input, one edge
       earlier, so it is 0 after A2. Beats taken at A1 and A2 are discarded
       with everything else by the reset.
     - ``reset_core`` (``ready`` checked in every cycle after
       ``rst_core_n`` falls)
   * - DR-27
     - Core 2 addresses only bank 0 (words 0, 4, 8 and so on) for several
       bands. A west-link item for that bank never wins, because its age
       rule passes only the drain read, and it waits until core 2's beats
       stall on their ``done`` bits, up to four bands later.
     - low
     - A border item that has waited 4 cycles now goes ahead of the local
       beat and of the drain read. The bank model found the starvation and
       checks the waits with this order against a bound of 8 cycles. The
       local core loses a cycle only while a border item has waited 4.
     - bank model (``make model``), ``workload`` figures, ``random``
   * - DR-28
     - Both bands in flight at the drain finish in the same cycle, which
       needs the older band's last response to come about 112 cycles late.
       The free of the older band was dropped, so its slot was never freed
       and every core stopped on its ``done`` bits.
     - medium
     - When both finish together, the free of the band in parameter set 0
       is held for one cycle and sent after the other, so both slots are
       freed.
     - ``make drain-bench`` (``tb/acc_drain_tb.sv``): drain control alone
       with both bands finishing in one cycle, both slots freed. Through the
       drain's ports the case cannot occur, because credits return in
       request order and a held response of the older band stops the newer
       band after 15 requests. That bench holds the response and checks
       every free and write.
   * - DR-29
     - The stock tree reached the partitions' clock pins at 366 to 472 ps
       and the strip's registers at 493 to 703 ps at SS, while the ports are
       budgeted against the mean of the top's registers (604 to 703 ps).
       The partitions launched early against that reference, so the routed
       top carried 1,402 hold buffers on drain-to-scratchpad paths, 563 on
       input ports to partition pins and 325 between partitions, and nine
       stacked on ``u_slice1/core_ready`` missed setup.
     - high
     - A spine designed from the floorplan (feeder, hub, two arms, one tap
       for each partition pin and each register group), with every tap
       padded and sized to one arrival at SS and FF, each partition's
       insertion taken from its view.
     - ``make clock-report``, ``make hold-buffers``,
       ``runs/huia_acc_clock_spine.rst``
   * - DR-30
     - Flat timing took the port reference from all registers and the top
       run from the top's own, 25 to 28 ps apart on the core and scratchpad
       ports, and the ECO stage carried margins of 40 and 35 ps measured on
       one layout to cover it.
     - medium
     - One reference, the mean register arrival, which the matched taps make
       the same for the top's registers and for the whole strip. Flat
       timing prints it, and the port groups of the top on the partitions'
       views must agree with flat timing within 5 ps.
     - ``make port-groups``, ``runs/huia_acc_clock_spine.rst``
   * - DR-31
     - No constraint limited the slew on clock paths. The stock top tree
       gave 129.3 ps at SS on trunk nets, where one ``BUFx12`` drove 2.4 to
       4.2 kOhm of wire.
     - medium
     - ``set_max_transition -clock_path 90`` at every level and mode, derived
       in the specification, and an own measurement at every clock pin, at
       each corner and mode.
     - ``make clock-slew`` (fails on a 40 ps limit, on a mode without
       clocks and on missing parasitics)
   * - DR-32
     - The drain's two scan chains held 2,599 flops against 1,407 in a
       slice chain and set the shift length of every pattern (26 us).
     - medium
     - Four drain chains, 23 scan ports at the top.
     - ``make scan-shift``
   * - DR-33
     - The top's static drop reads 3.27% and 3.18% in the sign-off against
       the top's 2%.
     - medium
     - The sign-off's solver attaches each partition at its centre, which
       its own current and voltage files show. ``make grid-drop`` stands
       in, with the current spread along the partitions' stripes. Most of
       the drop was the memories' power counted twice (DR-65); from release
       1.3 the sign-off's figure passes, and ``make grid-drop`` stays as a
       cross-check of the one-node load.
     - ``runs/huia_acc_ir_load.rst``, ``make grid-drop``,
       ``make ir-total-grid``, run ``release_1_3``
   * - DR-34
     - 230 gcells of the south channel stood over the global router's
       derated capacity.
     - low
     - The congestion map and the channel's buses are recorded, and detailed
       routing stays clean.
     - ``runs/huia_acc_clock_spine.rst``, ``make channel-buses``
   * - DR-35
     - The testbench did not measure the bank arbiter's waits of model rows
       6 and 7, and ``border_latency_cycles`` gave the first link only.
     - low
     - A monitor bound into every slice fails a run on a wait of 8 cycles,
       and the figure is the worse of the two links.
     - ``collisions`` (a copy with the border age threshold at 7 fails)
   * - DR-36
     - The level table gave first-cut cell estimates.
     - low
     - The table gives the first synthesis's and the placed counts.
     - ``make counts``
   * - DR-37
     - The port rows of the skew budget left out OCV on the capture clock,
       which no common path offsets on a port path (about 18 ps at FF and
       32 ps at SS), so the top-port hold room was negative.
     - high
     - The rows carry OCV. Hold on port paths is repaired at the top, per
       partition instance, by the ECO stage's port hold buffers, where the
       real skew is known.
     - flat timing in both modes, ``make hold-buffers``
   * - DR-38
     - The top's reference (its own registers) and flat timing's (all
       registers) can differ by the whole spread of the taps.
     - high
     - Both means are printed, and the port groups must agree within
       5 ps.
     - ``make port-groups``
   * - DR-39
     - A tap is matched with the partition's mean insertion, but the
       sign-off judges skew at the port registers.
     - medium
     - The sign-off's clock check holds port registers within 30 ps of the
       mean at every level, and flat timing reads the real registers.
     - sign-off ``clocks`` at each level, flat timing
   * - DR-40
     - The statement that one or two hold buffers cover a 30 ps spread was
       wrong (22 ps short of 8 ps room needs three).
     - medium
     - Removed. The count of hold buffers by kind of path is measured
       instead.
     - ``make hold-buffers``
   * - DR-41
     - The match ran before the trunk's spacing rule and left pads and group
       taps free for later legalization.
     - medium
     - Every spine, tap and pad buffer is held in place after the match. The
       match is measured again on the extracted layout.
     - ``make clock-report``
   * - DR-42
     - Scan shift mode was not covered by the clock text.
     - medium
     - Shift uses the same clock ports and spine at 10 ns. Chains stay in
       one partition and one domain, and shift is timed flat.
     - flat timing, shift mode
   * - DR-43
     - The strip's insertion (about 650 ps at SS) was not handed on, so a
       cluster that balances at the strip's port would miss by it.
     - medium
     - The strip's views carry it, and the integration notes state it.
     - ``make handoff``
   * - DR-44
     - Nodes without registers still got spine buffers at the arm ends.
     - low
     - Each arm ends at its last node with a load, and a group tap is built
       only where registers are.
     - ``flow/scripts/top_clock_spine.tcl`` log
   * - DR-45
     - Registers above a partition were grouped at the pin node below it,
       so their tree had to cross the partition.
     - low
     - Registers above the partitions' south edge join only channel and end
       nodes.
     - ``flow/scripts/top_clock_spine.tcl`` log
   * - DR-46
     - Sizing a tap changes the slew at a partition's pin, while its
       insertion is taken at one slew.
     - low
     - None. The effect is within the measured spread.
     - ``make clock-report``
   * - DR-47
     - The budget had no SS hold rows.
     - low
     - Added.
     - flat timing at SS
   * - DR-48
     - Equivalence would fail on scan outputs tied to 0 in the RTL and
       driven by the chains.
     - none
     - No fault: equivalence removes ``scan_out`` from both sides and holds
       ``scan_en`` at 0, and the sign-off lists the ports as inserted.
     - ``make equiv``, sign-off ``equiv``
   * - DR-49
     - The text said every ``scan_out`` is tied to 0, which at the top would
       leave the partitions' chains unconnected.
     - medium
     - Stated: the top connects each partition's chains to its bits and
       ties only its own chains 20 to 22.
     - ``make scan-shift``
   * - DR-50
     - The stitching stage was not named, so CI might never see a chain.
     - medium
     - Stated: the chains are stitched after the first global placement,
       which CI's placement reaches.
     - CI placement
   * - DR-51
     - Each extra chain costs two pins, not one.
     - medium
     - Stated: four more pins on the drain and on the top's west edge.
     - ``make check-floorplan-huia_acc``
   * - DR-52
     - The top's own chains moved from bits 18 to 20 to bits 20 to 22.
     - medium
     - Stated. Every constraint names the bits by list, and the scan shift
       check traces each chain from its port.
     - ``make scan-shift``
   * - DR-53
     - The 14.1 us holds only at four drain lanes; five lanes give 5,840
       drain flops, 1,460 a chain.
     - medium
     - Stated. The design is fixed at four lanes.
     - ``make synth-drain5``
   * - DR-54
     - The budget table and the integration notes gave the AHB-Lite group
       of ``huia_acc`` the core clock's reference (628.6 ps at
       ``u_reg_bridge_core.bridge_rdata[6]/CLK`` at SS, 359.8 ps at FF),
       because the table's generator read only the ``clk_core`` reference
       of flat timing. Those ports are timed against ``clk_fabric``, whose
       registers are clocked about 120 ps after the port at SS, so a bus
       budgeted from the table was some 500 ps off.
     - high
     - Every row of the table carries its clock and that clock's reference
       in each mode and corner. Flat timing prints the reference of every
       clock, and the generator fails where a group's clock has none.
       ``clk_fabric``'s insertion stands beside ``clk_core``'s in the
       integration notes.
     - ``make handoff``, ``make test-handoff-checks``, run ``release_1_1``
   * - DR-55
     - The hand-off's constraints were the implementation's, which source
       the sign-off command's helper from its installation and pick their
       reference pins by a procedure at run time. Without that installation
       they cannot be read, and the reference can move with the netlist.
     - high
     - The hand-off writes standalone constraints from the resolved session,
       with the outside registers as virtual clocks whose latencies are the
       resolved reference arrivals, and every port delay as a number
       (DR-60). A fresh session in the layout tool and in a plain OpenSTA
       must load them without a warning and give each port group flat
       timing's worst slack.
     - ``make handoff-sdc-check``, ``make test-handoff-checks``, run
       ``release_1_1``
   * - DR-56
     - The strip's LEF (4.2 MB) gave each supply pin the whole top grid,
       about 28,000 vias from M1 to M9 under each of ``VDD`` and ``VSS``,
       and obstructions on the threshold-voltage implant layers, while the
       integration notes put the supply pins on the M9 straps.
     - medium
     - The supply pins are the M9 straps alone, and the obstructions lie on
       routing and cut layers only. A check holds every signal pin to the
       edge, layer and place that the routed DEF gives it, the supply pins
       to M9 and the outline to the die.
     - ``make abstract-check``, ``make test-handoff-checks``, run
       ``release_1_1``
   * - DR-57
     - The release notes and the README named release 1.0 by a git tag,
       which the delivered repository does not carry, so ``git checkout
       v1.0`` fails there.
     - low
     - Each release is named by its commit, in a release table with its
       run and its state at each level, and the rebuild commands work on
       the delivered branch.
     - ``doc/release.rst``
   * - DR-58
     - The hand-off views were built into ``build/handoff`` only, so no
       release showed what changed in them, and nothing checked that a
       rebuild gave the views that were handed over.
     - medium
     - The text views that integration reads are committed in ``views/``
       and listed under ``[[rebuilt]]`` in the strip's 1.1 configuration,
       so that the sign-off compares them with each rebuild.
     - sign-off ``rebuilt``, run ``release_1_1``
   * - DR-59
     - Release 1.0 carries no spare cells, so any late logic fix would need
       new base layers at every level that it touches.
     - medium
     - Release 1.1 adds spare-cell clusters at every level as an ECO stage
       on 1.0's routed databases, on free sites only, with every input tied
       and only the tie nets routed (``doc/plan.rst``, Spare cells). The
       sign-off's ``frozen`` check holds each level to its 1.0 layout.
     - sign-off ``frozen``, ``make spare-check``, run ``release_1_1``
   * - DR-60
     - The standalone constraints of release 1.1 gave each output delay a
       ``-reference_pin``. A plain OpenSTA 3.1.0 takes such a pin at its
       late arrival with no reconvergence credit, and read the
       ``core_ready`` and ``spad_*`` output groups with up to 54.6 ps more
       slack than flat timing at SS (``core0_ready``: 672.0 ps late against
       585.2 ps early and 55.0 ps of credit). An integrator's timer that
       reads them the same way passes paths that fail.
     - high
     - Each real clock gets two virtual clocks, ``CLOCK_launch`` for the
       inputs and ``CLOCK_capture`` for the outputs, whose early and late
       source latencies are the reference register's arrivals, the capture
       clock's narrowed by the least reconvergence credit of any output path
       of that clock, as the file states. ``make handoff-sdc-check`` times
       the hand-off in both timers and fails on any group that reads more
       slack than flat timing or less by more than the stated allowance.
       With the clock gates' SE held at 1 the plain OpenSTA passes no
       rising edge through ``ICGx1_ASAP7_75t_R``, so in scan shift it also
       reads ``huia_acc_shift_gates.sdc``, which holds the 194 gates' SE at
       0; both timers then pass in both modes, and without that file
       OpenSTA's scan shift fails (23.2 ps optimistic).
     - ``make handoff-sdc-check``, ``make test-handoff-checks``, run
       ``release_1_2b``
   * - DR-61
     - The saturation patch adds up to four gate levels and a spare cluster's
       wire in front of bit 0 of every lane's result, whose loads are the
       packer's 36 registers.
     - medium
     - The clusters nearest each lane's result drivers are used (4.3 to
       16.9 um away). The stage times every lane through the patch's
       output: setup at least 78.4 ps and hold at least 58.6 ps, and the
       drain's sign-off slack is that of release 1.1.
     - ``make metal-eco`` log, sign-off ``slack``, run ``release_1_2b``
   * - DR-62
     - A metal-only fix must keep every base layer, or new base masks are
       needed, and should keep as many metal masks as it can.
     - high
     - The stage moves, adds, removes and resizes no cell and leaves the
       fill. It takes wire off moved pins only on M1 to M3 and routes the
       patch on M2 and M3 in a copy in which every other wire is held, and
       its wiring steps fail on any shape of another layer. The sign-off's
       ``frozen`` check keeps ``base_layers`` and V3 to M9, and ``make
       mask-report-1_2`` compares every GDS layer with release 1.1's: only
       M2, M3, V1 and V2 change. The branches of nets that pass a cluster on
       M4 and M5 alone are long (up to 41.3 um on M3), which the timing
       through the patch covers (DR-61).
     - sign-off ``frozen``, ``make mask-report-1_2``, ``make
       test-mask-changes``, ``make test-metal-wires``, run ``release_1_2b``
   * - DR-63
     - Moving spare inputs off their ties leaves four clusters' tie cells
       with fewer loads, and a tie net could be left with no load or be
       routed onto a functional input.
     - low
     - Each used cluster's tie nets keep the inputs of its unused spares and
       the patch's inputs that stay high (AOI22 A2 and B2, AOI21 A2, AO22
       B2). ``make spare-check-acc_drain`` checks every tie net and every
       free spare, and names the 28 spares in use.
     - ``make spare-check-acc_drain``, run ``release_1_2b``
   * - DR-64
     - Release 1.1's drain configurations, kept beside 1.2's RTL, would judge
       1.1's layout against the changed lanes and testbench.
     - medium
     - The configurations of releases 1.0 and 1.1 stay in their commits.
       ``make signoff`` unpacks release 1.1's commit into the build folder
       and runs them there, from 1.1's own RTL, scripts and records.
     - sign-off ``record`` of the 1.1 runs, run ``release_1_2b``
   * - DR-65
     - The memories' power is counted twice. The kit's Liberty of
       ``fakeregfile_128x64`` gives 1.345 pJ on each edge of ``rclk`` and
       ``wclk``, 5.74 mW at 1.067 GHz whether the macro is accessed or
       not, and that of ``fakeram_256x64`` 2.87 mW on ``clk``. The sign-off
       adds ``power.macro_mw``, the specification's 3 mW and 2 mW, to that,
       so each accumulator macro counted 8.9 mW: 71.20 of a slice's 77.49
       mW in run ``release_1_2b``. The strip's 329.2 mW and its top drop of
       3.27%, which the ``tool:`` rows put down to the solver's load point
       alone, followed from it.
     - high
     - Release 1.3 gives each configuration a power view of each memory
       under ``[[macro]] lib``: the kit's Liberty with the internal power
       groups removed, written at build time (``scripts/power_view.py``)
       and compared with the kit's file, every group and table but the
       internal power. A slice then draws 31.47 mW, the strip 142.19 mW,
       and the top drops 1.33% and 1.29%; every slack equals 1.2's within
       0.01 ps. The ``tool:`` rows are removed.
     - ``make power-view-check``, ``make test-power-view`` (a changed
       delay, a dropped arc and the kit's file fail), sign-off ``power``
       and ``ir``, ``make ir-total``, run ``release_1_3``
   * - DR-66
     - A fabric reset that falls in the first cycle of an ERROR took the
       ERROR back: the slave answered ``ahb_hresp`` 0 with ``ahb_hreadyout``
       0 after the next edge, a wait state after a first ERROR cycle, which
       AHB-Lite does not allow.
     - high
     - The slave gives the ERROR its second cycle. It takes the reset from
       the tree register alone, so the first edge after the fall runs as
       usual (DR-67).
     - ``reset_fabric`` (eight cuts of the first ERROR cycle), ``make
       fabric-reset-cases``
   * - DR-67
     - The reset synchronizer's output, which asserts at once, reached the
       slave's sequencer and the bridge's load through logic. A fall a few
       tens of ps before an edge could load the request but leave some of
       the 43 held address, direction and data flops with the previous
       write's values, which the core half then performed (a second table
       write, or a write to ``CTRL``).
     - high
     - Only the tree register takes the synchronizer's output. The slave
       withholds in the cycle after the reset's first edge an OKAY
       completion and a first ERROR cycle that began there, so every
       access that the reset meets is loaded whole or not at all and ends
       with ERROR. The synchronizer's output now reaches one register input
       (51 before).
     - sign-off ``crossings``, ``make reset-fanout``, ``reset_fabric``,
       ``make fabric-reset-cases``
   * - DR-68
     - Flat timing wrote the nets without parasitics to a report that
       nothing read, so a partition left out of the parasitics passed on its
       slack, which only improves for setup without wire delay.
     - medium
     - The session fails when any driver's net lacks parasitics.
     - ``make flat-timing``, ``make test-top-scripts`` (a slice's
       parasitics left out)
   * - DR-69
     - With cores that finish their bands in different slot orders, each
       core's held FIFO head waits for a done beat that sits behind another
       held head, and the strip stops until a core reset.
     - high
     - None in the design. The specification and the interface require one
       common slot order for every core.
     - specification, Band protocol; interface, Beat format
   * - DR-70
     - ``EXPECT`` set to the number of cores that send a slice beats
       releases a band early when a core sends that slice none, because
       every done beat still reaches all three slices.
     - high
     - ``EXPECT`` counts the cores among n-1, n and n+1 that take part in
       the layer.
     - interface, Programming a layer; integration notes, End slices
   * - DR-71
     - ``STATUS`` shows released bands only, so a read right after the last
       done beat can show the drain idle and the queue empty while that
       beat's bands are still to be released, and software could program
       the next layer under them.
     - medium
     - The interface states that ``STATUS`` covers released bands only, and
       that a layer is written once ``BANDS`` has advanced by its number of
       bands and ``STATUS`` then shows the drain idle.
     - interface, Registers and Programming a layer
   * - DR-72
     - The drain's credit margin was counted one cycle short: a credit
       serves again the request 10 cycles after its own for a far slice, so
       16 credits ride over 6 cycles of bank wait, not 7. With 7 cycles
       lost at every read of an end slice the drain wrote 3.76 results a
       cycle.
     - low
     - The specification gives 10 and 8 cycles and 6 credits. Longer
       waits at every read, which the arbiter allows, lower the rate for
       that while. The workload's words meet at no bank and reach 4.0.
     - specification, Results; ``workload``
   * - DR-73
     - The latency table gave five lane stages, and the interface expected
       23 and 25 edges from release to the first write, where the design
       loads the first ``spad_valid`` at R+22 and R+24.
     - low
     - The table gives the four lane registers of the design, and the
       interface 22 and 24.
     - ``latency`` (``release_latency_cycles`` 24)
