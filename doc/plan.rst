=========================
Huia-ACC specification
=========================

Huia-ACC is the border accumulator of one transposed-convolution strip of the
NPU. Four cores sit in a row above it, and the shared scratchpad lies below
it. A stride-2 transposed convolution with a 4x4 kernel gives every output
pixel four contributions, and the footprints near a tile edge spill two output
columns into the neighbouring core's tile. Each core therefore sends INT32
partial sums for its own tile and for the edge columns of its neighbours. The
strip adds every partial sum into SRAM accumulator banks, releases a row band
once every core that contributes to it has finished, and drains the band
through bias, scale, rounding shift, INT8 saturation and ReLU into 256-bit
scratchpad writes.

The strip is built in ASAP7 for a core clock of 1.067 GHz. It contains four
hardened accumulation slices, one hardened drain and the top logic, about
110,000 cells and 33 SRAM macros in all.

This document is the specification, with the floorplan and the clocking. The
ports, registers and cycle timing that you verify against are in the
interface specification (``interface.rst``), and the notes for the cluster
are in ``integration.rst``.

Operation
=========

Before a layer you program the layer registers over AHB-Lite: the scratchpad
base, the channel groups and row bands of the layer, the order in which the
cores produce bands, the number of contributing sources per slice, and the
parameter table. Setting ``CTRL.ENABLE`` starts the layer and clears the band
counters.

Each core then sends one beat a cycle. A beat carries four INT32 partial sums
of four consecutive channels and a 9-bit address, and it goes to the core's
own slice or to a neighbour's. The core marks its last beat of a band with
``done``. When every source that contributes to a band in a slice has
finished, the top releases the band, and the drain reads the band's 128 words
out of the slice with read-clear, applies the channel parameters and writes
sixteen 256-bit lines to the scratchpad. The drain then frees the slot, and
the cores may fill it with a later band.

Levels and sizes
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
   * - Top
     - ``huia_acc``
     - 1
     - none of its own
   * - Accumulation slice, hardened
     - ``acc_slice``
     - ``u_slice0`` to ``u_slice3``, west to east
     - 8 ``fakeregfile_128x64`` (1R1W, 128 x 64)
   * - Drain, hardened
     - ``acc_drain``
     - ``u_drain``, between ``u_slice1`` and ``u_slice2``
     - 1 ``fakeram_256x64`` (1RW, 256 x 64)

The plan first estimated 20,000 cells for a slice, 18,000 for the drain and
12,000 for the top. The counts below replace those estimates. Synthesized
cells are the synthesis's, without macros. Placed cells are all the cells of
the routed layout of the level, with taps, fill, buffers and the clock tree,
and logic cells are what the sign-off counts as the design (``logic_cells``,
the synthesized cells less buffers and ties). The placed cells are those of
release 1.0. Release 1.1 adds the spare cells and their ties (Spare cells),
which serve no function and are counted apart, four slices' worth in the
strip's total.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Synthesized
     - Logic
     - Placed
     - Spares and ties
   * - ``acc_slice``
     - 20,000
     - 14,913
     - 15,086
     - 15,081
     - 22,926
     - 330
   * - ``acc_drain``
     - 18,000
     - 18,926
     - 18,730
     - 18,726
     - 26,370
     - 255
   * - ``huia_acc``, top only
     - 12,000
     - 3,602
     - 3,605
     - 3,600
     - 17,357
     - 210
   * - Strip (``all_levels_cells``)
     - about 110,000
     - 82,180
     -
     - 82,650
     -
     - 1,785

The strip counts 82,650 logic cells against the about 110,000 of the
specification, 25% fewer. The estimates assumed about 1,400 flops and
12,000 cells at the top, where the design needs 1,043 flops and no
arithmetic of its own, and 20,000 cells for a slice, whose banks keep their
data in the macros. Nothing is added to reach a size. The counts are from
``runs/synthesis_first.rst`` and the sign-off runs of the layouts of
``runs/huia_acc_clock_spine.rst``. The sign-off configurations are
``signoff/huia_acc.toml``, ``signoff/acc_slice.toml`` and
``signoff/acc_drain.toml``, each with a limits file of the same name.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk_core``
     - 0.937 ns (1.067 GHz, one eighth of the 8,533 MT/s LPDDR5X rate)
     - slices, drain, scoreboard, drain arbiter, layer registers, stations,
       core half of the register bridge
   * - ``clk_fabric``
     - 1.876 ns (533 MHz), asynchronous to ``clk_core``
     - AHB-Lite slave and the fabric half of the register bridge

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - both clock ports at 10 ns (100 MHz) from the tester

No clock is divided or multiplexed inside the strip. Setup is signed off at
the SS corner (0.63 V, 100 C) with OCV, and hold at SS and FF, with 30 ps of
setup and 8 ps of hold uncertainty.

Each domain has an asynchronous active-low reset, ``rst_core_n`` and
``rst_fabric_n``. Each goes through a reset synchronizer (``reset_sync``,
asynchronous assertion, release through two flops) and then one register of
the top's reset tree, whose output (``rst_core`` or ``rst_fabric``, active
high) is the synchronous reset of every other flop of the domain. A partition
receives ``rst_core`` as a port and registers it once at its boundary. Since
ASAP7 has no scan flop with an asynchronous reset, this arrangement lets every
flop but the synchronizers be a scan flop. The reset behaviour of each domain
and the minimum lengths are given in `Resets`_.

Formats
=======

A beat is four INT32 partial sums and an address. Lane k holds channel 4g+k
of the band's channel group g, and sums wrap modulo 2^32, as the cores' own
INT32 arithmetic does. The address
is ``{slot[1:0], word[6:0]}``. A slice holds four row-band slots of 128 words.
``word[1:0]`` selects the bank and the bank row is ``{slot, word[6:2]}``, so a
band is read out with its four banks interleaved and every bank holds 32 rows
of each slot.

On the core interface a 2-bit ``dest`` sends the beat to the core's own
slice (0), the east neighbour (1) or the west neighbour (2). The value 3 is taken as 0.
The ``done`` qualifier marks the core's last beat of the band in that slot.
It rides on a data beat, so a token costs the core no transfer cycle.

A border link carries the same beat without ``dest``. It has a token-only
form (``token`` = 1, no data) for the copies of ``done`` and credit flow
control in the opposite direction. Both ends are registered. The exact fields
are listed with the partition ports in the interface specification.

Accumulation slice
==================

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input FIFOs
     - ``beat_fifo``
     - One FIFO each for the core, west and east sources, behind an input
       register. ``core_ready`` is a registered FIFO credit. The west and
       east FIFOs are 8 deep.
   * - Router
     - ``beat_router``
     - Sends the core FIFO's head to the local banks, ``east_out`` or
       ``west_out`` by ``dest``. A beat with ``done`` also sends token-only
       copies to the two other paths, and the head leaves only when every
       target takes it in the same cycle.
   * - Link senders
     - ``link_sender``
     - Output register and credit counter of each outgoing link.
   * - Band tracker
     - ``band_tracker``
     - A ``done`` bit per source and slot. Holds a FIFO head whose slot is
       done for its source, commits tokens and reports them on
       ``token_valid``.
   * - Bank arbiter
     - ``bank_arbiter``
     - One operation per bank and cycle, and at most one drain read per
       slice and cycle.
   * - Accumulator banks
     - ``acc_bank``, four
     - Two ``sram_rf_128x64`` each, lanes 0 and 1 in macro 0 and lanes 2 and 3
       in macro 1, with the one-cycle add-and-forward loop.
   * - Drain port
     - ``drain_port``
     - Four request queues (one per bank, four deep) and the response
       register.
   * - Clear sweep
     - ``clear_sweep``
     - Writes zero to every row after each core reset.

Input FIFOs and router
----------------------

Every input of the slice is captured in a register before it enters a FIFO,
and the core FIFO's free-entry count, registered, gives ``core_ready``. A core
may hold ``valid`` with changing data while ``ready`` is 0, because only the
handshake edge counts. The router looks only at the core FIFO. A beat for its
own slice and every token-only copy for the local path go to the bank arbiter
as local operations. A beat or copy for a neighbour goes to that link's
sender, which needs a credit.

Border links and credits
------------------------

A link sender holds a credit counter that is 0 during reset and the clear
sweep, is set to 8 when the sweep ends, drops by one for every item sent
(beat or token-only item) and rises by one for every credit pulse received.
The counter saturates at 8. An end slice's outer credit input is tied to 1 by
the top, so its counter stays full and a token copy to the missing
neighbour never waits.

The receiving FIFO is 8 deep, which covers the longest credit round trip:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event, link from ``u_slice1`` to ``u_slice2`` through the drain
   * - S0
     - item loaded into the sender's output register, credit taken
   * - S1
     - drain's link station
   * - S2
     - receiver's input register
   * - S3
     - written into the receiving FIFO
   * - S4
     - leaves the FIFO head, credit pulse registered
   * - S5
     - drain's credit station
   * - S6
     - sender's credit input register
   * - S7
     - counter incremented
   * - S8
     - the same credit is used again

The round trip is therefore 8 cycles, and a depth of 8 lets a link carry an
item every cycle. The direct links (``u_slice0`` to ``u_slice1``, ``u_slice2``
to ``u_slice3``) have a round trip of 6.

Band tracker
------------

For each of its three sources (core, west, east) and each slot, the tracker
keeps a ``done`` bit. A FIFO head item of slot s, beat or token, from a source
whose bit for s is set, waits at the head until the slot is freed.

The bit must hold back the very next item of the source. Because a token
commits two edges after its item leaves the FIFO head, the tracker marks the
source and slot as done when the done item leaves the head, not at commit.
Otherwise a beat of the next band, sent right behind the done beat, would
pass the check in those two cycles and be added into the band that is about
to be released.

A token commits when its beat is written (the same edge as the SRAM write),
or, for a token-only item, two edges after it leaves the FIFO head, which is
the time a beat takes to be written. At commit, ``token_valid`` of the source
pulses with the slot on ``token_slot``. Since every beat of a source is
written in FIFO order, a committed token means that all of that source's
earlier beats of the band are in the bank. A ``slot_free`` for slot s clears
the three bits of s.

Bank arbiter
------------

Each bank takes one operation a cycle. The order of priority is a border
item that has waited 4 cycles at its FIFO head, then a drain read that has
waited 4 cycles, then the local beat, then the drain read, then the west and
east items in turn. The two age rules bound every wait, so a core that
writes one bank in every cycle cannot hold a neighbour's beat off. The bank
model checks these waits against a bound of 8 cycles. At most one drain
read issues per slice and cycle, chosen round robin over the four bank
queues that can take it, so the single response port never has two words at
once. The round robin moves on only when a read issues.

Accumulator bank
----------------

The bank is a two-stage pipeline around its two macros. The read data of
``sram_rf_128x64`` is registered inside the macro: a read issued with
``rd_en`` in one cycle gives its data in the next, and a read and a write of
the same row in one cycle return the old data.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E(t)
     - The arbiter's winner is captured in stage A (operation, row, partial
       sums). During the next cycle stage A presents ``rd_en`` and
       ``rd_addr``.
   * - E(t+1)
     - The macros read the row, and stage B captures the operation from
       stage A. During the next cycle stage B forms, per lane,
       ``sum = (forward_hit ? forward_data : rd_data) + psum``.
   * - E(t+2)
     - The write lands in the macros, and the forward register takes the
       written value and its row.

``forward_hit`` means that the previous stage B wrote the same row. Its
compare can be made a stage early and registered. The forward register, its
select and the 32-bit adders form a one-cycle loop, the only long loop in the
slice, and nothing else is placed in it. An operation two or more cycles
behind a write reads the SRAM, which holds the write by then.

Three operations use the pipeline:

* A beat adds its partial sums and writes the sum.
* A drain read-clear returns ``forward_hit ? forward_data : rd_data`` as its
  response and writes zero.
* A sweep write writes zero without a read.

The forward register always holds what the previous cycle wrote, which is
zero after a read-clear or a sweep write. A beat that follows a read-clear of
its row by one cycle therefore starts from zero and not from the sum that was
just drained.

Drain port
----------

A request from the drain is captured in the slice's input register and
queued for its bank. Each bank queue is four deep. The drain never has more
than 16 requests outstanding, and it requests a band's words in order, so
consecutive requests go to consecutive banks and no queue holds more than
four. The response (tag and 128 bits) is driven from a register loaded at the
edge of the read-clear write, and responses leave in the order their reads
complete.

Clear sweep
-----------

The accumulator macros hold unknown data after power-up, after a core reset
in mid-traffic and after scan shift, because their enables are forced off
while ``scan_en`` is 1. After every core reset, the slice writes zero to rows
0 to 127 of all eight macros in parallel, one row a cycle, at edges E5 to
E132 (counted in `Resets`_). During the sweep the slice takes no beat,
``core_ready`` and every link credit stay 0, and ``cfg_ready`` is 0.
``cfg_ready`` and the link credits are set at E134.
A core reset during the sweep starts it again. After scan shift you must
apply a core reset before functional use, so that the sweep runs.

Drain
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Drain control
     - ``drain_control``
     - Takes a grant, requests the band's 128 words in order, one a cycle,
       each against a credit of the response buffer and tagged with its
       buffer entry. It takes the next grant as soon as the current band's
       last request has issued, and frees the slot when the band's last
       response has arrived.
   * - Response buffer
     - ``response_buffer``
     - 16 entries of 128 bits, written by tag through two write ports and
       read in order into the lanes.
   * - Parameter table
     - ``param_table``
     - ``fakeram_256x64`` with bias, scale and shift of 256 channels, two
       parameter sets per lane and the table write port.
   * - Link station
     - ``link_station``
     - One register each way on the link between ``u_slice1`` and
       ``u_slice2``, and one on each credit.
   * - Lanes
     - ``drain_lane``, ``DRAIN_LANES`` of them
     - Bias add, multiply, rounding shift, saturation and ReLU of one INT32 a
       cycle, pipelined over four stages.
   * - Packer
     - ``result_packer``
     - Collects eight words of four INT8 results into one 256-bit write,
       forms the address and meets ``spad_ready`` with a registered skid
       stage.

Drain control and response buffer
---------------------------------

The drain has one response input per slice. At most two bands are in flight:
a band has 128 words and only 16 credits exist, so the next band's last
request cannot issue before every response of the band ahead has been read.
At most two response inputs are therefore valid in a cycle, and each carries
at most one word a cycle. The buffer's two write ports are each fed by a 4:1
select on the slice of one of the two bands in flight. Two bands of the same
slice share that slice's input, which still carries one word a cycle.

Requests stop when the credits run out. Credits return as entries are read
into the lanes, and the lanes and packer stall behind the skid stage, so
``spad_ready`` can stay low for any number of cycles without loss.

Parameter table
---------------

Each entry holds bias in bits 31 to 0 (signed), scale in bits 47 to 32
(unsigned) and shift in bits 53 to 48. Bits 63 to 54 are ignored. A band of
channel group g uses entries 4g to 4g+3, one per lane. Every lane has two
parameter sets, selected by the band, and the four entries of a newly granted
band are read into the idle set while its first words are in flight. A write
from the register bridge waits while those reads are pending and never
changes a set that is already loaded.

Arithmetic of the lanes
-----------------------

For an INT32 element x of lane c with the entry 4g+c (bias b, scale m, shift
n), a lane computes::

   s = sext33(x) + sext33(b)                        33-bit signed, no wrap
   p = s * zext(m)                                  49-bit signed
   r = p                           if n = 0
       floor((p + 2^(n-1)) / 2^n)  if n > 0         round half up
   q = min(max(r, -127), 127)
   y = 0 if RELU and q < 0, else q                  INT8

Because the magnitude of p is below 2^48, r is exactly 0 for every shift of 49
or more. A datapath narrower than n+1 bits must force r to 0 in that case,
since a rounding constant cut to the datapath width would leave -1 for a
negative p. ``RELU`` is ``CTRL.RELU``.

From release 1.2 the results are symmetric INT8. The code 0x80 (-128) is never
written, and every r below -127 gives q = -127 (0x81), which ReLU then maps to
0 like every negative q. In this range the negation of every code is again a
code, so a layer that reads the results can negate them without an overflow
case.

Packer
------

Write k (0 to 15) of a band holds words 8k to 8k+7. Its address is
``SPAD_BASE + seq*64 + slice*16 + k`` modulo 2^16, where seq is the band's
sequence number. The byte order is given in the interface specification.

Top
===

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Domain
     - Function
   * - AHB slave
     - ``ahb_slave``
     - fabric
     - AHB-Lite slave, 32-bit data, 4 KB window, wait states while the
       bridge works
   * - Register bridge
     - ``reg_bridge_fabric``, ``reg_bridge_core``
     - both
     - Four-phase request and acknowledge, with address, write data and
       direction held, through ``sync_2ff`` synchronizers
   * - Layer registers
     - ``layer_regs``
     - core
     - Control, scratchpad base, layer shape, expected sources, status,
       counts and the table window
   * - Scoreboard
     - ``scoreboard``
     - core
     - Counts committed tokens per slice and slot and releases the band at
       the expected count
   * - Drain arbiter
     - ``drain_arbiter``
     - core
     - Release queue of 16 entries, grants oldest first, with the per-slice
       sequence, group and row counters
   * - Stations
     - ``station``
     - core
     - One register stage on tokens, slot frees, drain requests and
       responses of ``u_slice0`` and ``u_slice3``
   * - Reset synchronizers
     - ``reset_sync``
     - both
     - Asynchronous assertion, release through two flops, outside the scan
       chains
   * - End-of-strip drop count
     - ``drop_counter``
     - core
     - Counts data beats that leave the strip at ``u_slice0`` west or
       ``u_slice3`` east

Register bridge
---------------

Every register is in the core domain, so every access crosses the bridge.
The fabric half loads its holding flops (address, write data, direction) and
then raises the request. The core half sees the request rise through two
synchronizer flops, performs the access, and raises the acknowledge with the
read data held. The fabric half sees it, ends the AHB data phase and drops the
request, and the core half drops the acknowledge in turn.

The holding flops have no reset and load only when both the request and the
synchronized acknowledge are low. A fabric reset in mid-transfer therefore
never changes the address or data that the core half may still be reading.
The core half acts only on a request that it sees rise, so a request that was
already high when a core reset ended is ignored, and the fabric half ends
that access with ERROR once it learns of the core reset.

The AHB slave's address-phase flops (valid, address, direction, size) have
no reset and load whenever ``ahb_hready`` is 1. An address phase in the first
cycle after ``rst_fabric_n`` rises is therefore recorded and performed once
the internal fabric reset ends. A flag loaded with the internal reset state
at every address-phase capture tells such an access from one that was already
in flight when the reset came, which is ended with ERROR and not repeated.

Band counters
-------------

The drain must know which four channels each band holds. Per slice, the
drain arbiter keeps a 10-bit sequence number seq, a channel group g and a row
band r, all cleared when ``CTRL.ENABLE`` goes from 0 to 1. Each released band
of the slice takes the current values and then advances them:

* ``LAYER.ORDER`` = 0 (group-major): r advances, and when it wraps at
  ``ROWS_M1`` g advances.
* ``LAYER.ORDER`` = 1 (row-major): g advances, and when it wraps at
  ``GROUPS_M1`` r advances.

g wraps at ``GROUPS_M1`` and r at ``ROWS_M1``. The grant carries g and seq.

Band protocol
=============

A band in slot s of slice n collects partial sums from three sources: core n
through the core FIFO, core n-1 through the west link and core n+1 through
the east link. The end slices have two sources. Each core signals the end of
its band with ``done``, and every done beat reaches all three slices that
the core feeds, as the beat itself on one path and as token-only copies on
the two others.

#. A core sends its beats of the band, the last with ``done``.
#. In each of the three slices, the token commits once the source's beats
   are written, and ``token_valid`` reports it. The source's ``done`` bit for
   the slot holds any later item of that source and slot.
#. The scoreboard counts committed tokens per slice and slot. At the count
   ``EXPECT[slice]`` (2, 3, 3, 2 after reset) it releases the band, clears
   the count and pushes the band into the release queue.
#. The drain arbiter grants the oldest released band to the drain with its
   slice, slot, group and sequence number.
#. The drain read-clears the band's 128 words and, after the last response
   has arrived, returns ``grant_free``. The top sends ``slot_free`` to the
   slice, which clears the slot's three ``done`` bits.
#. Held items of the slot move on and start the next band in the slot.

Every response is loaded at the edge of its read-clear write, so when the
slot is freed every word of the band is zero again. The release queue holds
16 entries, one for each slice and slot, and cannot overflow because a slot
is released at most once until it is freed. Up to three tokens of one slice
and slot can commit in one cycle, and the scoreboard counts them all.

Per source, tokens commit in FIFO order, so a slice's bands are released in
the order in which its sources finished them, and the band counters follow
that order. Every core must therefore finish its bands in one common order
of slots (for example band i of the layer in slot i mod 4). With different
orders the held FIFO heads can wait for each other's slots and stop the
strip, and the band counters no longer match the cores' bands. An end slice's outer link never delivers a token, which is why
``EXPECT`` is 2 there. Token-only copies to the missing neighbour leave the
strip and are dropped.

Resets
======

Both clocks run during reset. The minimum low time of each reset follows from
what the reset must clear.

Core reset
----------

When ``rst_core_n`` falls, the synchronizer output asserts at once. Call the
following rising ``clk_core`` edges A1, A2 and A3. The tree register
``rst_core`` is high after A1, every partition's boundary register after A2,
and every synchronous flop of the partitions is cleared at A3 (the top's core
logic at A2). The slice clears ``core_ready`` at A2 from its ``rst_core``
input, one edge ahead of its other flops, so that no beat is taken while the
slice is in reset. A core reset clears every slice, the drain, the
scoreboard, the release queue, the band counters and every layer register,
and it starts the clear sweep. Every partial sum in the strip is discarded,
including beats taken at the core ports at A1 and A2, and the cores must
restart the layer.

Release, with E1 the first rising edge after ``rst_core_n`` rises:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E1, E2
     - synchronizer flops, whose output is high after E2
   * - E3
     - tree register ``rst_core`` low
   * - E4
     - partition boundary registers low
   * - E5 to E132
     - clear sweep writes rows 0 to 127
   * - E134
     - ``cfg_ready`` and link credits set

A release inside the synchronizer's setup window moves every event one cycle
later, so E134 can appear as E135. ``core*_ready`` rises after E134 only
when ``CTRL.ENABLE`` is 1. Since a core reset clears ``CTRL``, the cores wait
for software to write it again.

The core reset must clear the following while ``rst_core_n`` is low:

* The reset tree and every synchronous flop, which takes 3 edges (A1 to A3).
* Clock-gated registers. Their gates are enabled during reset, so they are
  cleared at A3 with the rest.
* The core half of the register bridge. Its two request synchronizer flops
  and its rise detector must settle on the level of the fabric's request, so
  that a request raised before the reset is not taken for a new one, which
  takes 3 edges.
* The fabric half's view of the core reset needs no length, because the
  core-in-reset state is held until the sweep ends.

Four edges (3.7 ns) cover all of these. The minimum is set at 16 ``clk_core``
cycles (15 ns), about four times that, and is stated with the fabric's as
16 ns.

Fabric reset
------------

The fabric half of the bridge and the AHB slave are cleared at the second
rising ``clk_fabric`` edge after ``rst_fabric_n`` falls (F2), and they leave
reset at the third edge after it rises. The core registers keep their values,
and a register write in flight takes effect once or not at all.

Only the tree register takes the synchronizer's output, so no other flop sees
the asynchronous assertion. The slave runs as usual at F1, the first edge
after the fall, and can still load an access into the bridge there, whole,
which is then performed once. In the cycle after F1 the slave withholds an
OKAY completion and a first ERROR cycle that began at F1, so that such an
access ends with ERROR after the reset, but it gives the second cycle of an
ERROR that began before F1, since the protocol allows no wait state between
the two.

The fabric reset must last until a bridge transfer that was in flight has
returned to zero on both sides. Otherwise the fabric half could leave reset
with its synchronized acknowledge still low while the core's acknowledge is
high, and take that stale acknowledge for the answer to its next request.
Worst case, from a request raised just before the reset:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (ns)
   * - Request cleared at F2
     - 3.75 (2 fabric cycles)
   * - Core half sees it fall (3 core edges) and drops the acknowledge
       (1 edge)
     - 3.75
   * - Fabric synchronizer shows the drop (3 fabric edges)
     - 5.63
   * - Total from the assertion
     - 13.1
   * - Less the time the fabric half stays in reset after the release
       (3 fabric edges)
     - 5.63
   * - Minimum low time
     - 7.5

The core half raises and drops its acknowledge inside this window, since it
sees the rise within 3 core edges of the request. The minimum is set at 8
``clk_fabric`` cycles (15 ns), twice the need, and stated as 16 ns.

Both resets
-----------

With both resets asserted together, each domain behaves as above, and the
bridge starts idle on both sides. The order in which the two resets are
released is free.

Throughput
==========

Partial sums
------------

The target is four beats a cycle across the strip, one per core, without
bank conflicts. A core port takes a beat a cycle as long as its FIFO drains
one a cycle, and the router moves the head every cycle in which its targets
take it:

* The local path is the addressed bank's arbiter, where the local beat goes
  first unless a border item or a drain read has waited 4 cycles.
* A link takes an item a cycle, because 8 credits cover the 8-cycle round
  trip of the slowest link.
* Tokens ride on data beats, so a core's band costs no cycle beyond those
  of its beats.

A bank takes an operation a cycle. A slice receives at most three beats a
cycle (its core and two links) and at most one drain read, spread over four
banks. A bank conflict costs its source a cycle, which a core that sends every cycle
does not make up, so the 4.0 target holds for words that never meet at a
bank, as the workload sends them. Each slot holds a band while the drain
works on earlier ones, and four slots let every core run at least three bands
ahead of the drain.

Results
-------

Every output word takes four contributions, so four beats a cycle finish one
word (four INT32) a cycle on average. Four lanes turn
one word a cycle into four INT8 results. The drain keeps this rate because:

* Requests issue one a cycle against 16 credits. A credit serves again the
  request 10 cycles after its own for a far slice (8 for a near slice), which
  leaves 6 credits to ride over bank waits at the full rate.
* The next grant is taken when the last request of a band issues, so bands
  follow without an idle cycle. The second parameter set and the tagged
  responses keep the two bands apart.
* The buffer takes two words a cycle and gives one a cycle to the lanes.
* The packer issues a 256-bit write every eight cycles and the scratchpad
  takes one a cycle.

The workload run measures both rates (``psum_beats_per_cycle`` and
``results_per_cycle``). The targets are 4.0 each.

Latency
=======

Border beat
-----------

A border beat counts from the edge that loads it into the sender's link
output register to the edge of its bank write. With the core handshake at E0:

.. list-table::
   :header-rows: 1

   * - Step
     - Direct link
     - Through the drain
   * - Sender's link output register
     - E2
     - E2
   * - Drain's link station
     - none
     - E3
   * - Receiver's input register
     - E3
     - E4
   * - Receiving FIFO
     - E4
     - E5
   * - Stage A
     - E5
     - E6
   * - Stage B
     - E6
     - E7
   * - Bank write
     - E7
     - E8
   * - Latency (bound 8)
     - 5
     - 6

A local beat is captured at E0, enters the FIFO at E1, stage A at E2 and
stage B at E3, and is written at E4.

Release to the first write
--------------------------

The release edge R is the edge at which the scoreboard registers the
release. For a band completed by a local done beat handshaken at E0, R is E5
for ``u_slice1`` and ``u_slice2`` (``token_valid`` at E4) and E6 for
``u_slice0`` and ``u_slice3`` (one station). The count runs to the edge that
loads the band's first ``spad_valid``:

.. list-table::
   :header-rows: 1

   * - Step
     - Near slice
     - Far slice
   * - Release queue and grant register (at most 2)
     - R+2
     - R+2
   * - Grant taken by the drain
     - R+3
     - R+3
   * - First read request register
     - R+4
     - R+4
   * - Top station
     - none
     - R+5
   * - Slice input register (Q0)
     - R+5
     - R+6
   * - Stage A (Q1), stage B (Q2)
     - R+7
     - R+8
   * - Read-clear write and response register (Q3)
     - R+8
     - R+9
   * - Top station
     - none
     - R+10
   * - Response buffer
     - R+9
     - R+11
   * - Lane input register
     - R+10
     - R+12
   * - Four lane stages, first word out
     - R+14
     - R+16
   * - Seven more words
     - R+21
     - R+23
   * - Output register, first ``spad_valid``
     - R+22
     - R+24

The bound is 28 for every slice, and the drain's share (from taking the grant
to the first ``spad_valid``) is 19 edges for a near slice and 21 for a far
one, against a budget of 24. The parameter
table's reads for the band (entries 4g to 4g+3, one a cycle from R+4) are in
the idle set by R+9, ahead of the first word at the lanes. The latency run
measures both figures (``border_latency_cycles`` and
``release_latency_cycles``) as defined in the interface specification.

Floorplan
=========

Outline
-------

The strip is a 6:1 strip between the core row (north) and the scratchpad
(south). From west to east it holds the top's west region, ``u_slice0``,
``u_slice1``, the drain, ``u_slice2`` and ``u_slice3``, with channels between
the partitions. Every size below is a first-cut estimate, to be replaced once
the first synthesis has counted cells and flops at every level.

The partitions are sized from their cell area at the target utilization.
Utilization counts standard cells with taps and macros over the core area of
the routed layout. Scan flops (``SDFHx1_ASAP7_75t_R``) count 0.3645 um2. Taps,
the clock tree and repair add 7 to 10 points of utilization after synthesis,
so the synthesized cells and macros must fit at the target less those points.

.. list-table::
   :header-rows: 1

   * - Item
     - Slice
     - Drain
   * - Outline (um)
     - 130 x 88
     - 84 x 88
   * - Core area (um2)
     - 11,440
     - 7,392
   * - Utilization target
     - 52%
     - 56%
   * - Area before growth, at 42% to 45% (slice) or 46% to 49% (drain)
     - 4,805 to 5,148
     - 3,400 to 3,622
   * - Macros
     - 8 x 8.36 x 33.6 = 2,247
     - 16.72 x 42.0 = 702
   * - Flops (estimate)
     - 4,400, 1,604 um2
     - 4,800, 1,750 um2
   * - Left for the other cells
     - 954 to 1,297
     - 948 to 1,170
   * - Other cells (estimate)
     - 15,600
     - 13,200
   * - Mean area per other cell (um2)
     - 0.061 to 0.083
     - 0.072 to 0.089

A two-input NAND is 0.058 um2 and a full adder 0.204 um2 in this library, so
both budgets hold for ordinary logic but leave little margin, which the first
synthesis must confirm. The drain's flops are dominated by the response
buffer (16 x 128 = 2,048), the five-stage lanes (about 1,040), the packer and
skid stage (about 770), the two parameter sets (432) and the link station
(282).

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Width (um)
     - Contents
   * - Top, west
     - 12
     - AHB slave, fabric half of the bridge, reset synchronizers, clock
       roots, AHB, clock, reset and scan ports
   * - ``u_slice0``, channel, ``u_slice1``
     - 130 + 10 + 130
     -
   * - Channel, ``u_drain``, channel
     - 10 + 84 + 10
     - layer registers, core half of the bridge, scoreboard, drain arbiter
       and the far slices' stations in the channels beside the drain
   * - ``u_slice2``, channel, ``u_slice3``
     - 130 + 10 + 130
     -
   * - Die
     - 656
     -

The partitions are 88 um tall. Above them a row strip of 3 um holds the
buffers of the core ports, and below them a top channel of 12 um carries the
east-west nets of the top. With 2.5 um between the rows and the die edge on
each side, the die is 656 x 108 um (70,800 um2), a ratio of 6.07.

The top's own 12,000 cells (about 1,400 flops, and 1,300 um2 before growth
at 0.075 um2 for each other cell) fit in the west region and the four
vertical channels (4,580 um2) at under 40%.

As built
--------

The first synthesis replaced these estimates. ``flow/floorplan.py`` sizes
each partition from its synthesized cells and macros at the target less the
growth that its last routed run measured, and the top from the partitions'
views. The partitions are 94.77 um tall (343 rows), which keeps the strip at
6:1 and leaves the slice wide enough for the 128 response pins on its south
edge at 16 tracks each. The last column is the sign-off's
``utilisation_pct`` of run ``release_1_1``, with the spare cells (Spare
cells), which stay within the specification's 52% and 56%.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Growth planned (points)
     - Utilization, routed
     - Run
     - With the spares of release 1.1
   * - ``acc_slice``
     - 127.0 x 94.77
     - 5.8
     - 51.6%
     - ``acc_slice_route_6``
     - 51.84%
   * - ``acc_drain``
     - 95.9 x 94.77
     - 7.6
     - 55.8%
     - ``acc_drain_route_4``
     - 55.89%
   * - ``huia_acc``
     - 675.2 x 112.05 (6.03:1)
     -
     - 80.1% (partitions counted as macros)
     - ``huia_acc_route_ports``, ``make_signoff_1``
     - 80.13%

Channels
--------

Channels between partitions are at most 12 um. The top routes to M7, and
since M7 is vertical, no horizontal top wire may cross a partition. Every
east-west net of the top therefore runs in the 12 um south channel, on M2,
M4 and M6. The worst cut lies just west of the drain (and, mirrored, just
east of it):

.. list-table::
   :header-rows: 1

   * - Nets at the cut west of the drain
     - Count
   * - Responses of ``u_slice0`` and ``u_slice1`` (valid, tag, data)
     - 266
   * - Requests to ``u_slice0`` and ``u_slice1`` (valid, slot, word, tag)
     - 28
   * - Tokens and slot frees of ``u_slice0`` and ``u_slice1``
     - 24
   * - ``cfg_enable``, ``cfg_ready``, ``rst_core``
     - 6
   * - Register bridge, fabric half to core half
     - about 75
   * - Scan chains of the drain, ``u_slice2``, ``u_slice3`` and the top's
       core domain, ``scan_en``, ``test_mode``
     - about 30
   * - Clock trunk, double width and spacing
     - about 3 tracks
   * - Total
     - about 430

M4 (0.048 um pitch) and M6 (0.064 um) give 437 tracks in 12 um, or about 330
after the 25% adjustment, which is not enough. The south channel is therefore
kept free of standard-cell rows, so that M2 (0.036 um) adds another 250
tracks and the channel offers about 580. Repeaters and the far slices'
stations sit in the vertical channels. The link between ``u_slice1`` and
``u_slice2`` passes through the drain's link station and stays out of the
channel, which keeps about 280 nets away from the cut under the drain.

Slice floorplan
---------------

The slice's eight macros form four bank columns in the lower half. Every pin
of ``fakeregfile_128x64`` is on its west edge (M4), so each bank's two macros
face each other: the west macro is mirrored (MY) and the east one is R0.
The bank's adders, forward registers and read-data select sit in the 14 um
channel between the two pin edges, which keeps the one-cycle loop short.
Stage A registers, the input FIFOs, router and arbiter sit in the band above,
fed by the core port on the north edge and the links at mid-height on the
east and west edges. The drain port sits below the banks against the south
edge. One abstract and one pin assignment serve all four positions.

Drain floorplan
---------------

Every pin of ``fakeram_256x64`` is also on its west edge, so no orientation
faces it south. The table macro is placed R0 in the drain's north-east
corner, with its pin edge toward the interior and the entry registers beside
it. The link station sits at mid-height between the west and east link pins.
The response buffer, lanes and packer fill the south half, next to the
response inputs on the west and east edges and the scratchpad port on the
south edge.

Pins
----

Signal pins are on M5 on the north and south edges and on M4 on the east and
west edges, clear of the supply straps. M6 is horizontal and cannot cross a
north or south edge. Supply pins are on M6. The top's core ports sit on the
north edge above their slices, in the cores' pin order, the scratchpad port
on the south edge below the drain, and AHB-Lite, clocks, resets and scan on
the west edge.

Partition port budgets
======================

Every partition input is captured by a flop and every output is driven by a
flop, except ``scan_en`` and ``test_mode`` (macro enables and clock-gate test
pins) and ``spad_ready`` (which steers the drain's skid stage). The budgets
are the part of the 937 ps cycle spent outside the partition, measured from
the mean clock arrival at the partition's clock pin, and are held in each
partition's SDC.

.. list-table::
   :header-rows: 1

   * - Partition
     - Port group
     - Input delay
     - Output delay
     - Path outside
   * - ``acc_slice``
     - ``core_*``
     - 55% (515 ps)
     - 55% (515 ps)
     - top port (420 ps) and the north strip's buffers
   * - ``acc_slice``
     - ``west_in_*``, ``west_out_*``, ``east_in_*``, ``east_out_*``
     - 60% (562 ps)
     - 60% (562 ps)
     - neighbour slice or drain station
   * - ``acc_slice``
     - ``drain_req_*``, ``drain_rsp_*``
     - 60% (562 ps)
     - 60% (562 ps)
     - drain, or the top station for the far slices
   * - ``acc_slice``
     - ``token_*``, ``slot_free_*``
     - 60% (562 ps)
     - 60% (562 ps)
     - scoreboard, or the top station for the far slices
   * - ``acc_slice``
     - ``cfg_*``, ``rst_core``
     - 60% (562 ps)
     - 60% (562 ps)
     - layer registers, reset tree
   * - ``acc_drain``
     - ``spad_*``
     - 50% (469 ps)
     - 50% (469 ps)
     - top port (375 ps)
   * - ``acc_drain``
     - ``grant_*``, ``req_*``, ``rsp_west_*``, ``rsp_east_*``
     - 60% (562 ps)
     - 60% (562 ps)
     - drain arbiter, near slices, far-slice stations
   * - ``acc_drain``
     - ``link_*``
     - 60% (562 ps)
     - 60% (562 ps)
     - ``u_slice1`` and ``u_slice2``
   * - ``acc_drain``
     - ``table_*``, ``cfg_*``, ``rst_core``
     - 60% (562 ps)
     - 60% (562 ps)
     - layer registers, reset tree
   * - both
     - ``scan_en``, ``test_mode``
     - case analysis 0 in ``func``
     -
     -
   * - both
     - every port in ``shift``
     - 4.0 ns
     - 4.0 ns
     - tester

A flop-to-flop path between two partitions has 375 ps inside each end, which
leaves 157 ps for the wire after 30 ps of uncertainty. A repeated wire of
300 um takes about 150 ps, so any partition-to-partition wire longer than
that gets a station.

The drain keeps half the cycle on its scratchpad port, because the top port's
375 ps leave the top too little otherwise. At 45% the top had 47 ps for the
port buffer, the wire and the spread of its clock tree along the strip, and
the routed top missed by 55 ps on ``spad_data``. At 50% the top has 94 ps,
and the drain's flop-to-pin paths still fit in 438 ps.

In the functional mode the top's constraints leave the setup of the
partitions' scan inputs and outputs (``scan_in`` and ``scan_out`` 0 to 19)
out. The partitions' timing views keep these arcs as data, but with
``scan_en`` held at 0 the scan inputs reach no register's data, and the
tester samples the scan outputs only in the shift mode, which is timed on its
own at 10 ns. Hold stays checked on every one of them.

The top's ports carry the delays of the targets: 420 ps for
the core ports, 375 ps for the scratchpad and 940 ps for AHB-Lite (on
``clk_fabric``), driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF (10 fF
on AHB). Cell and net derates are 5% early and late, and 10% on the macros,
whose Liberty is typical only.

Power grid
==========

The partitions route to M6 and carry their grid on M5 and M6, with supply
pins on M6. The top routes to M7 and carries power on M7, M8 and M9. The strip
is fed from VDD and VSS bumps on a 40 um pitch over M9, which the static IR
analysis takes as its sources. The 3% drop per rail is shared as 2% for the
top grid and 1% inside each partition, because the drops of the two levels
add. Each accumulator macro counts 3 mW and the table macro 2 mW (estimates),
once: the drop analysis reads the kit's memory Liberty without its internal
power, which would add 5.74 mW and 2.87 mW more on every cycle, so that the
estimate is the memory's whole power (``make power-views``). At the workload
the strip draws 142.3 mW over 0.0757 mm2, a power density of about 1.9
W/mm2, each slice 31.5 mW and the drain 11.8 mW (run ``release_1_4``). The
top grid then drops 1.33% (VDD) and 1.30% (VSS) in the sign-off, which loads
each partition at one node in its middle, and 0.35% with each partition's
current spread along its M6 stripes (``make grid-drop``). A slice drops
0.77% and 0.66% inside itself, at the rails of two clock buffers, so the
strip's total is 2.10% and 1.95% of the 3%.

Clock structure
===============

``clk_core`` enters on the west edge at the height of the south channel. The
flow builds its distribution from the floorplan before the tree builder runs
(``flow/scripts/top_clock_spine.tcl``), as a spine on the middle row of the
south channel:

- A feeder of ``BUFx12f_ASAP7_75t_R`` buffers, at most 70 um apart, runs east
  from the port to a hub at the node nearest the middle of the strip, which
  is the drain's clock pin.
- From the hub a west arm and an east arm run along the same row, with one
  spine buffer at each node. A node lies under each partition's clock pin
  (the middle of its south edge), in each vertical channel, and in the west
  and east regions, 11 nodes in all.
- Each partition clock pin has a tap buffer of its own, placed under the pin
  and fed from its node. Each top register joins the group of the node
  nearest to it in x, and each group has a tap at its node. The tree builder
  fans out each group below its tap and builds nothing above the taps.
- Each tap is then padded with delay buffers ahead of it and sized
  (``BUFx4`` to ``BUFx16f``) until its registers reach the arrival of the
  latest tap, at SS and FF together, with the larger of the two errors least
  (``flow/scripts/top_clock_match.tcl``). The pads are of two kinds,
  ``BUFx2_ASAP7_75t_R`` and ``BUFx2_ASAP7_75t_SL``, whose ratios of FF to SS
  delay (0.55 and 0.60) bracket the spine's, so that a mix of them matches a
  tap at both corners. With RVT pads alone the groups came out about 10 ps
  early at FF when they were matched at SS. The arrival of a
  partition tap is the arrival at the partition's clock pin plus the
  partition's mean register insertion, which each view writes beside its
  Liberty at its corner (``acc_slice`` 180 ps at SS and 105 ps at FF). The
  arrival of a group tap is the mean over its registers.

The latest tap is the one at the end of an arm, so every tap is matched to
the arrival that the strip's far end needs, about 650 ps at SS. The spine's
buffers and the partition taps are fixed after the match, and the nets above
the taps are routed with twice the spacing.

``clk_fabric`` serves only the west region and gets a tree of its own from
the tree builder.

Skew budget
-----------

Every register of the strip, in the partitions and in the top, is clocked
against one reference: the mean clock arrival over the strip's registers at
each corner, about 628 ps at SS and 361 ps at FF. The top's constraints take
it from the top's own registers and flat timing from all registers. Because
every tap is matched to one arrival, the two means differ by a few ps. In
both runs the port delays refer to a register of the top nearest the mean
(``top_reference`` in the top's constraints): a reference pin inside a
partition would share that partition's clock path, and flat timing would
then credit its ports with common-path pessimism that the top run on the
partitions' views cannot see (49 ps on ``spad_data`` before this rule).
``make port-groups`` holds the port groups of the top on the partitions'
views to flat timing within 5 ps, and the ECO stage repairs hold to 5 ps for
the same reason. The strip's timing views carry the same
insertion, so a cluster that times the strip from its views works against
the same reference.

The room that each kind of path leaves for the spread of the taps follows
from the partition and port budgets. OCV is 5% on the clock paths that two
ends do not share, which below the hub are about 380 ps at SS and 220 ps at
FF. On a port path the outside clock shares nothing with the strip's, so the
whole capture or launch clock path is derated.

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Room for skew
   * - Partition to partition (375 ps inside each end, 157 ps outside)
     - setup, SS
     - 157 ps less the link wire (at most 60 ps) and OCV below the hub
       (about 38 ps): about 59 ps
   * - Partition to partition
     - hold, FF
     - clock to QN of ``SDFHx1`` (35 ps, 5% early) less its hold (-5 ps),
       8 ps of uncertainty and OCV below the hub (about 22 ps): about 8 ps
       before any wire or hold buffer
   * - Partition to partition
     - hold, SS
     - clock to QN at SS (71 ps, 5% early) less its hold (-12 ps), 8 ps and
       OCV (about 38 ps): about 43 ps
   * - Top input port to partition pin (420 ps outside, 515 ps budget)
     - setup, SS
     - 95 ps less the north strip's buffers and wire (about 40 ps) and OCV
       on the capture clock (about 32 ps): about 23 ps
   * - Partition pin to top output port (core ``ready`` 420 ps, scratchpad
       375 ps outside, 515 and 469 ps budgets)
     - setup, SS
     - 95 ps and 94 ps less the port's buffers and wire and OCV on the
       launch clock (about 32 ps)
   * - Top port to partition pin and back, both minimum delays 0
     - hold, FF and SS
     - the port's buffers and wire less 8 ps and OCV on the clock (about
       18 ps at FF, 32 ps at SS), which is negative without hold buffers

The taps must lie within 15 ps of the reference at SS and FF, a spread of at
most 30 ps, which keeps the link and port setup rows positive. Port hold is
negative by construction, because the ports' minimum delays are 0 against
the outside clock. It is repaired at the top, per partition instance, where
the real skew is known: the flow's hold repair and the ECO stage's port hold
buffers ahead of partition pins. ``make hold-buffers`` counts the hold buffers
by kind of path. A trial of the spine on the placed top of ``make_signoff_1``
gave taps at 646 to 665 ps at SS and 351 to 373 ps at FF, against 493 to
703 ps at SS for the stock tree. ``make clock-report`` gives the partition
clock pins, each partition's registers, the top's registers and the spread
of their means at SS and FF.

Shift mode uses the same clock ports and the same spine at 10 ns. Every chain
stays within one partition and one clock domain, and shift is timed flat at
SS and FF like the functional mode.

Clock-path slew
---------------

Every level and mode limits the slew of the clock network to 90 ps at every
corner (``set_max_transition -clock_path 90``), and ``make clock-slew``
measures it at every pin of the tree on the final layouts, from the clock
port through the spine, the taps, the buffers and the partition pins to the
clock pins of the flops and macros.

The library does not bound the value. The flops and the clock gate are
characterised for clock slews of 5 to 320 ps at SS, FF and TT, and the
macros' typical-only models for 9 to 227 ps. A slow clock edge costs time
instead: at SS the clock-to-Q delay of ``SDFHx1_ASAP7_75t_R`` grows by
0.29 ps for every ps of clock slew (85.6 ps at 20 ps and 105.2 ps at 90 ps),
and its hold requirement by nearly as much. The sign-off holds register
clock pins to 60 ps at TT, and the tree's buffers give about 1.5 times their
TT slew at SS for the same load, so 90 ps at SS asks for a tree of the same
strength. At SS a ``BUFx12f_ASAP7_75t_L`` reaches 90 ps with about 80 fF of
load and a ``BUFx12_ASAP7_75t_R`` with about 64 fF. The partitions' trees
reached 71.8 ps (slice) and 78.4 ps (drain) at SS on the layouts of
``make_signoff_1``, so a limit near 80 ps would fail the drain as built. The
stock top tree reached 129.3 ps at SS on trunk nets, where one
``BUFx12_ASAP7_75t_R`` drove 2.4 to 4.2 kOhm of wire. The spine's segments
are at most 70 um long for that reason.

Clock gates
-----------

Clock gates (``ICGx1_ASAP7_75t_R`` in the ``clock_gate`` wrapper, test enable
``scan_en | test_mode``) enable the bank stage registers, the forward
registers, the FIFO storage and idle drain lanes. Their enables include the
reset, so gated registers are cleared with the rest. The SRAM clock pins hang
on the register tree, not on a separate macro tree.

Scan structure
==============

Scan chains stay within one partition and one clock domain, and each has its
own port on the west edge. The reset synchronizers are left out.

.. list-table::
   :header-rows: 1

   * - Chains (top ``scan_in`` bit)
     - Level
     - Flops per chain
   * - 0 to 15 (4n to 4n+3 for ``u_slice``\ n)
     - slices, four each
     - 1,406 to 1,407
   * - 16 to 19
     - drain, four
     - 1,299 to 1,300
   * - 20, 21
     - top, core domain
     - about 470
   * - 22
     - top, fabric domain
     - about 100

The longest chain sets the shift length of every pattern for the whole
strip, since all chains shift together. With two drain chains of 2,599 flops
the drain set it at 26 us a pattern at 100 MHz. Four drain chains of about
1,300 flops bring the longest chain to a slice's 1,407 flops (14.1 us). Each
extra chain costs two pins, one in and one out, so the drain gains four pins
on its south edge and the top's west edge goes from 42 to 46 scan data pins.

The figure of 14.1 us holds for the four drain lanes that the design is fixed
at. At five lanes the drain synthesizes to 5,840 flops, 1,460 a chain, and
would again set the shift length (14.6 us).

In the partitions' RTL every ``scan_out`` is tied to 0 and ``scan_in`` is
unread. The top's RTL connects each partition's ``scan_in`` and ``scan_out``
to its bits of the top's ports and ties off only the top's own chains 20 to
22. The layout flow swaps in the scan flops after the floorplan
(``flow/scripts/scan_swap.tcl``) and stitches the chains by location after
the first global placement, in the partitions with
``flow/scripts/scan_stitch.tcl`` and in the top with
``flow/scripts/top_scan_stitch.tcl``.

The top's own chains were numbered 18 to 20 while the drain had two chains
and are 20 to 22 now. The top's constraints name every scan bit by list, so
a change of the numbering must reach the port lists of both modes and the
placement's list of unconstrained partition scan outputs.

SLVT cells are at most 35% of the cells at every level.

Spare cells
===========

From release 1.1 on (commit ``81dc247``), every level carries clusters of
spare cells, so that a logic fix found late can be made in the metal layers
alone. A cluster holds
13 spares and one pair of tie cells, 112 sites or 1.63 um2:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - low
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - low
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - high
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - low
   * - ``AOI21x1_ASAP7_75t_R``, ``AOI22x1_ASAP7_75t_R``
     - 1 each
     - high
   * - ``OAI21x1_ASAP7_75t_R``
     - 1
     - low
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - high
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
     - low
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - low (D, SI, SE and CLK)
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - the ties of the cluster

A late fix is most often an inverted or gated term, a changed select or a
missing enable. The inverters, NAND and NOR gates make any small function,
AOI21, OAI21 and AOI22 a two-level term in one cell, and the XOR2 a parity
or compare bit. The buffer repairs a load or drives a long new wire. The kit
has no two-input mux, so the AO22 with one of the cluster's inverters on the
select stands in for one. The scan flop gives a missing pipeline or state
bit. A fix that uses it must also connect its clock to a nearby leaf of the
clock tree, since every spare input, the clock included, is tied. Every
spare is RVT at x1 or x2 and outside the synthesis's dont-use list. The XOR2
is the x2 size because it is smaller than the x1.

The clusters are spread from the floorplan. Every register and every port pin
of a level lies within a stated Manhattan distance of a cluster's centre: 25
um in the partitions, and 55 um at the top, whose logic sits in channels
10.4 um wide and 94.8 um tall, so that a cluster halfway up a channel reaches
its far corners at 47.4 + 5.2 um. The spare stage
(``flow/scripts/spare_cells.tcl``) finds the free sites, the register groups
(a register's first instance level, ``g_bank[2]`` or ``u_west_fifo``) and
the port groups (bus names) on the routed database by query, and picks
cluster places from free sites every 3 um by a greedy cover with a 2 um
margin. A cluster that falls in the top's fabric region joins that region.

The stage runs on release 1.0's routed database of each level. It removes the
fill, places the spares and ties on free sites with every other cell locked,
checks that no cell of 1.0 moved, routes the tie nets, places the fill again
and sets ``dont_touch`` on the spares, the ties and the tie nets, so that a
later repair step keeps them. Instances are named by cluster and kind
(``spare_c3_nand2_0``), ties ``spare_c3_tiehi`` and ``spare_c3_tielo``, and
tie nets ``spare_c3_hi`` and ``spare_c3_lo``. The spare
flops are on no scan chain. The sign-off's ``frozen`` check holds each level
to its 1.0 layout, with the spares and ties as the only exception, and
``make spare-check-LEVEL`` checks the ties, the open outputs, the chains, the
reach of every group and the area on the final DEF. Spares are the one kind
of cell that serves no function, and every cell figure counts them apart.

.. list-table:: Spare cells of release 1.1 (``make spare-check-LEVEL``, run ``release_1_1``)
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Ties
     - Spare area
     - Utilization, 1.0 to 1.1
     - Worst reach
   * - ``acc_slice``
     - 22
     - 286
     - 44
     - 35.93 um2
     - 51.53% to 51.84% (limit 52%)
     - 22.9 um (``u_drain_port``)
   * - ``acc_drain``
     - 17
     - 221
     - 34
     - 27.76 um2
     - 55.57% to 55.89% (limit 56%)
     - 22.9 um (``rsp_east_tag``)
   * - ``huia_acc``, top only
     - 14
     - 182
     - 28
     - 22.86 um2
     - 80.10% to 80.13% (with the partitions)
     - 52.9 um (``u_drain_arbiter``)

The drain has 0.11 points left under its utilization, room for about six
more clusters.

Metal-only fix of release 1.2
-----------------------------

Release 1.2 is commit ``fd8925c`` (run ``release_1_2b``; ``doc/release.rst``
has every release by its commit). It changes the lanes' saturation to
symmetric INT8 (Arithmetic of the lanes) in the drain's spare cells alone,
so that the base layers of release 1.1 stay as they are. In the RTL the change is one line of
``drain_lane.sv``: the lane gives 0x81 wherever it gave 0x80. On the gates
this is one term on bit 0 of each lane's result, the net that feeds the
packer's seven slot registers, its skid register and its output register:

.. code-block:: text

   y0' = y0 | (y[7:1] == 1000000)

Compared register by register with the resynthesized drain, release 1.1's
routed netlist differs in exactly those 36 registers, bit 0 of each lane's
byte in the slot, skid and output words (the sign-off's ``equiv`` on the
unpatched layout, 36 of 5,198 registers), and ``equiv`` proves the patched
layout equal to the resynthesized netlist. Each lane takes seven spares of
one cluster:

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
   * - ``NOR2x1``
     - y6, y5
     - ``eco_laneN_nor_high``
   * - ``NOR2x1``
     - y4, y3
     - ``eco_laneN_nor_low``
   * - ``NAND2x1``
     - both NOR2 outputs
     - ``eco_laneN_middle``
   * - ``AOI22x1``
     - y2 and y1, A2 and B2 left on the tie high
     - ``eco_laneN_bottom``
   * - ``INVx1``
     - y7
     - ``eco_laneN_sign``
   * - ``AOI21x1``
     - ``middle`` and ``sign``, A2 left on the tie high
     - ``eco_laneN_pattern``
   * - ``AO22x1``
     - ``bottom`` and ``pattern``, the old y0 (``eco_laneN_old0``), B2
       left on the tie high
     - the lane's bit 0 result net, with its wire and loads

The lane's old driver of bit 0 moves onto ``eco_laneN_old0``, so that the
result net keeps its wire to the packer and takes the AO22 as its driver.
The stage (variant ``metal``, ``flow/metal.mk``) runs in five steps. It
adds, removes, moves and resizes no cell, and the fill stays.

1. ``flow/scripts/metal_eco.tcl`` finds the result nets from the packer's
   registers through buffers and inverter pairs, picks for each lane the
   nearest cluster with these cells free, moves the spare inputs off their
   ties and the old drivers onto their new nets, and writes the patched
   layout with release 1.1's wires and a list of the edits: 60 pins off a
   net, 32 pins onto a routed net and 28 new nets.
2. ``flow/scripts/metal_wires.py cut`` takes the wire off each pin that left
   its net. It reads the net's routing as a graph of segment ends, via
   points, segments and vias, removes the vias onto the moved pins, then
   every dead-end edge on M1 to M3 until none is left, and puts a patch
   where a via landing would fall under the layer's least area. It fails on
   any shape of a held layer, on pins that the remaining wire no longer
   joins and on an open end that no branch will join. Each bit-0 net keeps
   one open end, the M3 landing of the via stack that led down to the old
   driver, where the AO22's branch joins it; every other branch joins the
   node of its net's wire on M2 or M3 nearest to the new pin.
3. ``flow/scripts/metal_route.tcl`` routes the patch in a scratch copy of
   the layout read from that DEF. Every other net is held: its wire becomes
   special wiring, which the router neither moves nor routes. A net that
   gets a branch keeps its old wire as its own special wiring, its old pins
   are off it in the copy, and a pin shape marks the joining node, so that
   the router draws the branch alone. Only M2 and M3 are open to it.
4. ``flow/scripts/metal_wires.py splice`` adds those wires to the patched
   DEF, joined as the router joins wire (a via that is there already is
   dropped, branch wire along old wire is cut back, a segment in which an
   end lands is split there), and fails on any shape of a held layer and on
   any pin that the net's wire does not reach.
5. ``flow/scripts/metal_finish.tcl`` reads the result as the variant's
   database, checks it for opens, dead ends and joints by metal and against
   the router's rules on the whole layout (0 and 0), times it, prints each
   lane's spares, cluster and added wire, and writes the spares in use to
   ``used_spares.txt``, which ``make spare-check-acc_drain`` reads.

Only M2, M3, V1 and V2 change. M1 keeps its GDS shapes, since the new and
removed vias' M1 lies inside the cells' pins, and V3 to M9 keep release
1.1's shapes, which the sign-off's ``frozen`` check judges (``layers``; it
counts each via onto a pin as an M1 change, so M1 is not among them).
``make mask-report-1_2`` compares every GDS layer with release 1.1's: every
base layer, M1 and V3 to M9 are unchanged. ``make test-metal-wires`` runs
the two wiring steps on small cases, three of them bad.

.. list-table:: The patch by lane (``make metal-eco``, run ``release_1_2b``)
   :header-rows: 1

   * - Lane
     - Cluster
     - From the results' centre
     - Wire added
     - Setup / hold through the patch
   * - 0
     - ``spare_c9``
     - 9.8 um
     - 94.8 um
     - 93.3 / 81.5 ps
   * - 1
     - ``spare_c3``
     - 4.3 um
     - 52.9 um
     - 179.2 / 58.6 ps
   * - 2
     - ``spare_c2``
     - 11.4 um
     - 72.8 um
     - 147.9 / 78.7 ps
   * - 3
     - ``spare_c12``
     - 16.9 um
     - 132.1 um
     - 78.4 / 120.8 ps

The wire added is the net length over the lane's nets, with the old wire
that the cut removed taken off. Lane 3 adds the most: the via stack down to
its old bit-0 driver ends 24.7 um from the AO22, and bit 7's nearest node on
M2 or M3 lies 41.3 um from the inverter, since near cluster ``spare_c12``
those nets run on M4 and M5 alone, which the patch leaves as they are. The setup slack is at SS and the hold slack at FF, from the
stage's own extraction. After the patch 193 spares
remain free in the drain's 17 clusters. ``runs/pictures/acc_drain_1_2_spares.png``
(``make spare-picture-acc_drain``, run ``release_1_2b``) shows them in red,
the 28 in use in yellow, among the drain's registers.

Drain lanes
===========

``DRAIN_LANES`` is the one parameter of ``acc_drain``. The drain elaborates
and synthesizes at 4 and at 5. At 5, the lanes share the band's four entries
through a select that rotates with the channel of each INT32, a lane feeder
supplies five INT32 a cycle when the buffer holds them, and the packer aligns
five bytes a cycle into 32-byte writes.

The design is fixed at 4. The strip finishes one word of four INT32 a cycle,
so a fifth lane would find no input one cycle in five and could not raise the
sustained result rate above 4. The value 5 is kept for the cell count, which
the synthesis record gives for both values.

Protocol model
==============

.. include:: protocol_model.rst

RTL freeze
==========

The RTL is frozen at commit ``bafb5de``. The layouts, sign-off runs and own
checks that followed it called for no change to ``rtl/``: their faults lay in
the layout flow (a stale copy of the top netlist), in the testbench (the
assertions before the first reset) and in the floorplan sizes. From the
freeze on, CI runs the coverage check with the testbench, and a change to
``rtl/`` needs a reason from a report, a review or a failing test, named in
its commit. The outlines above are the ones that the sign-off limits take at
freeze.

One change to ``rtl/`` followed the freeze. The drain's two scan chains held
2,599 flops each against 1,407 in a slice chain, so they set the shift length
of every pattern. The drain's scan ports were widened to four chains and the
top's to 23, with no other change to the logic (see `Scan structure`_).

A second change followed for release 1.2, whose specification asks for
symmetric INT8 results. The drain lane gives 0x81 (-127) wherever it gave
0x80 (-128), so that the negation of every result is again a result (see
`Arithmetic of the lanes`_). The change lies in the combinational logic
after the ``shifted_*`` registers alone. Registers, pipeline, latency and
ports are as they were, so release 1.1's routed drain takes the change as a
metal-only fix on its spare cells (see `Metal-only fix of release 1.2`_).
Release 1.1's own RTL and scripts stay at its commit, from which ``make
signoff`` rebuilds the start of that fix.

A third change followed for release 1.4, in the top's fabric domain alone.
The AHB slave no longer takes the fabric reset synchronizer's output, whose
assertion is asynchronous, into its sequencer or into the bridge's load, but
only the tree register ``rst_fabric``, and it completes the second cycle of
an ERROR that the reset meets in its first (see `Fabric reset`_). Two flops
were added, ``phase_first`` and ``finish_q``. The top was laid out again
from this RTL around release 1.3's partitions, which did not change.
