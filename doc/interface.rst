==================================
Huia-ACC interface specification
==================================

This document gives what you see at the ports of the strip (``huia_acc``) and
of its two hardened partitions (``acc_slice`` and ``acc_drain``), and every
register, fully enough for you to verify the design from it. The design
itself, the arithmetic of the lanes and the derivation of the figures are in
the specification (``plan.rst``).

Edges are rising edges of ``clk_core`` unless a clock is named. A transfer
on a valid/ready pair happens at an edge at which both are 1. "Loaded at E"
means that a flop takes the value at edge E, so the port shows it in the
cycle after E.

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 0.937 ns
   * - ``clk_fabric``
     - in
     - 1
     -
     - fabric clock, 1.876 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - fabric-domain reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in ``func``
   * - ``scan_in[22:0]``
     - in
     - 23
     - shift
     - chain inputs
   * - ``scan_out[22:0]``
     - out
     - 23
     - shift
     - chain outputs
   * - ``core{n}_valid``
     - in
     - 1
     - core
     - beat valid, n = 0 to 3
   * - ``core{n}_ready``
     - out
     - 1
     - core
     - slice n takes a beat
   * - ``core{n}_done``
     - in
     - 1
     - core
     - last beat of the core's band in this slot
   * - ``core{n}_dest[1:0]``
     - in
     - 2
     - core
     - 0 own slice, 1 east (slice n+1), 2 west (slice n-1), 3 as 0
   * - ``core{n}_addr[8:0]``
     - in
     - 9
     - core
     - ``{slot[1:0], word[6:0]}``
   * - ``core{n}_data[127:0]``
     - in
     - 128
     - core
     - four INT32 partial sums, lane k in bits 32k+31 to 32k
   * - ``spad_valid``
     - out
     - 1
     - core
     - scratchpad write valid
   * - ``spad_ready``
     - in
     - 1
     - core
     - scratchpad takes the write
   * - ``spad_addr[15:0]``
     - out
     - 16
     - core
     - line address, in 32-byte lines
   * - ``spad_data[255:0]``
     - out
     - 256
     - core
     - 32 INT8 results
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - 12
     - fabric
     - byte offset in the 4 KB window
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - fabric
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - 1 for a write
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - fabric
     - must be 2 (word)
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - fabric
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - slave ready
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - fabric
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 0 OKAY, 1 ERROR

Core interface
==============

A core sends a beat with ``core{n}_valid``. The beat transfers at an edge at
which ``core{n}_valid`` and ``core{n}_ready`` are both 1. ``core{n}_ready``
comes from a flop, and the slice captures ``valid``, ``done``, ``dest``,
``addr`` and ``data`` in input flops. While ``ready`` is 0 the core may hold
or drop ``valid`` and may change the other fields, because only the handshake
edge counts. ``ready`` is 0 during a core reset, during the clear sweep, while
``CTRL.ENABLE`` is 0 and while the slice's core FIFO is full.

Beat format
-----------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - data, lane k
     - ``data[32k+31:32k]``
     - INT32 partial sum of channel 4g+k of the band's channel group g
   * - slot
     - ``addr[8:7]``
     - row-band slot of the destination slice
   * - word
     - ``addr[6:0]``
     - word of the band, whose bits 1 and 0 select the bank
   * - dest
     - ``dest[1:0]``
     - destination slice relative to the sender
   * - done
     - ``done``
     - this is the core's last beat of the band in this slot

Every beat is added into word ``word`` of slot ``slot`` of its destination
slice, lane by lane, modulo 2^32. A word of a band holds the sum of every
beat addressed to it by the band's sources. The band of a source in slot s
consists of the beats the source sends to slot s after its previous ``done``
for s, up to and including the next one.

Every core must finish its bands in one common order of slots, for example
band i of the layer in slot i mod 4. Any other order is not supported and
can stop the strip.

Scratchpad interface
====================

The drain writes one 32-byte line with ``spad_valid``. The write transfers at
an edge at which ``spad_valid`` and ``spad_ready`` are both 1.
``spad_valid``, ``spad_addr`` and ``spad_data`` come from flops. Once
``spad_valid`` is 1, it stays 1 with address and data unchanged until the
transfer, except when a core reset clears it. ``spad_ready`` may stay 0 for
any number of cycles, and nothing is lost.

A band gives 16 writes, k = 0 to 15, in increasing k. For the band of slice
``slice`` with sequence number ``seq``:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``spad_addr``
     - ``SPAD_BASE + seq*64 + slice*16 + k``, modulo 2^16
   * - byte j of ``spad_data``, bits 8j+7 to 8j, j = 0 to 31
     - result of word 8k + floor(j/4), lane j mod 4
   * - parameters of byte j
     - table entry 4g + (j mod 4), g the band's channel group
   * - value of byte j
     - -127 to 127 (0x81 to 0x7F), or 0 to 127 with ``CTRL.RELU`` 1

Each result is the INT8 of the lane arithmetic in the specification, section
Arithmetic of the lanes. From release 1.2 the results are symmetric INT8, so
no byte of ``spad_data`` is ever 0x80, and a lane value below -127 saturates
to 0x81. The writes of one band come in order of k. Writes of different bands
never interleave.

AHB-Lite interface
==================

The strip is an AHB-Lite slave with a 4 KB window and 32-bit data on
``clk_fabric``. An address phase is taken at a ``clk_fabric`` edge at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 (NONSEQ or SEQ).
IDLE and BUSY transfers get a zero-wait OKAY.

* ``ahb_hsize`` must be 2. Any other size ends with ERROR and has no effect.
* ``ahb_haddr[1:0]`` is ignored, and ``ahb_haddr[11:2]`` selects the
  register.
* Every word access, to a register or not, crosses the register bridge to the
  core domain. ``ahb_hreadyout`` is 0 while it does. With both domains out of
  reset, an access has at most 16 wait states.
* Read data is valid in the cycle in which ``ahb_hreadyout`` is 1 and
  ``ahb_hresp`` is 0.
* An ERROR takes two cycles: ``ahb_hresp`` 1 with ``ahb_hreadyout`` 0, then
  ``ahb_hresp`` 1 with ``ahb_hreadyout`` 1.
* Offsets that hold no register read 0 and ignore writes, with OKAY.

Registers
=========

All registers are 32 bits wide and lie in the core domain, so a core reset
returns every one of them to its reset value. Bits not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Field
     - Reset
     - Function
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - ``ENABLE``
     - 0
     - Layer enable. A write that takes it from 0 to 1 starts a layer and
       clears the sequence, group and row counters of every slice.
   * -
     -
     -
     - 1
     - ``RELU``
     - 0
     - ReLU on the results
   * - 0x004
     - ``SPAD_BASE``
     - RW
     - 15:0
     - base
     - 0
     - line address of the layer's first write
   * - 0x008
     - ``LAYER``
     - RW
     - 5:0
     - ``GROUPS_M1``
     - 0
     - channel groups of four in the layer, minus 1
   * -
     -
     -
     - 8
     - ``ORDER``
     - 0
     - 0 group-major (row band advances first), 1 row-major (group
       advances first)
   * -
     -
     -
     - 25:16
     - ``ROWS_M1``
     - 0
     - row bands per channel group, minus 1
   * - 0x00C
     - ``EXPECT``
     - RW
     - 7:0
     - slice n in bits 2n+1 to 2n
     - 2, 3, 3, 2 (0xBE)
     - committed tokens that release a band of slice n
   * - 0x010
     - ``STATUS``
     - RO
     - 3:0
     - slice n ready in bit n
     - 0
     - clear sweep of slice n finished
   * -
     -
     -
     - 4
     - drain idle
     - 1
     - no released band in flight and every buffer of the drain empty.
       Beats and tokens that have not yet released a band are not shown.
   * -
     -
     -
     - 8
     - queue empty
     - 1
     - release queue empty. It holds released bands only.
   * - 0x014
     - ``DROPS``
     - RO, a write clears
     - 15:0
     - count
     - 0
     - data beats sent past either end of the strip, saturating at 0xFFFF
   * - 0x018
     - ``BANDS``
     - RO
     - 15:0
     - count
     - 0
     - bands whose slot the drain has freed since reset, wrapping
   * - 0x020
     - ``TABLE_INDEX``
     - RW
     - 7:0
     - index
     - 0
     - table entry of the next ``TABLE_SCALE`` write
   * - 0x024
     - ``TABLE_BIAS``
     - RW
     - 31:0
     - bias
     - 0
     - bias of the next ``TABLE_SCALE`` write
   * - 0x028
     - ``TABLE_SCALE``
     - WO, reads 0
     - 15:0
     - scale
     -
     - A write sends ``{shift, scale, TABLE_BIAS}`` to entry
       ``TABLE_INDEX`` and then increments ``TABLE_INDEX``, modulo 256.
   * -
     -
     -
     - 21:16
     - shift
     -
     -

``STATUS`` can only be read once the core domain is out of reset, so its
bits 3 to 0 read 0xF whenever a read returns OKAY.

The table entry written by ``TABLE_SCALE`` holds bias in bits 31 to 0, scale
in bits 47 to 32 and shift in bits 53 to 48, with bits 63 to 54 zero. Every
write to ``DROPS`` clears it, whatever the data.

Programming a layer
-------------------

Start a layer only while ``STATUS`` shows the drain idle and the release
queue empty. Write ``SPAD_BASE``, ``LAYER``, ``EXPECT``, the table entries
and ``CTRL.RELU`` first, and set ``CTRL.ENABLE`` last. None of these may
change while the layer runs. ``EXPECT`` of slice n must equal the number of
cores among n-1, n and n+1 that take part in the layer, because every done
beat reaches all three slices whether or not the core sent that slice a beat
(2 for an end slice and 3 for an inner one when every core takes part). The value 0 is reserved and
its outcome is not defined.

Writing ``CTRL.ENABLE`` to 0 stops new beats. ``core{n}_ready`` falls within
3 edges of the write taking effect, and every beat already taken is added,
released and drained as usual. ``BANDS`` counts a band when its slot is
freed, which is before its last results are written. Since ``STATUS`` shows
released bands only, it can show the drain idle and the queue empty while
beats and tokens of the layer are still in a slice's FIFOs, pipeline or links.
Every result of a layer is in the scratchpad once ``BANDS`` has advanced, modulo 2^16, by
the layer's number of bands from its value when ``CTRL.ENABLE`` was set (4
(``GROUPS_M1`` + 1) (``ROWS_M1`` + 1) when every slice takes part), and a
``STATUS`` read whose address phase follows that shows the drain idle.

Band counters
-------------

Each slice has a 10-bit sequence number, a 6-bit group and a 10-bit row
band, all cleared when ``CTRL.ENABLE`` goes from 0 to 1. Each band of the
slice takes the current values when it is released, and then:

* With ``ORDER`` = 0, the row advances. After ``ROWS_M1`` it returns to 0
  and the group advances.
* With ``ORDER`` = 1, the group advances. After ``GROUPS_M1`` it returns to
  0 and the row advances.
* The group wraps after ``GROUPS_M1``, the row after ``ROWS_M1`` and the
  sequence number after 1023.

The band's group g selects table entries 4g to 4g+3 and its sequence number
enters ``spad_addr``.

Timing
======

Every figure here holds without contention, that is with an idle drain, no
other beat for the same bank and ``spad_ready`` at 1. The edges are counted
from the core handshake at E0.

Beats and tokens
----------------

.. list-table::
   :header-rows: 1

   * - Event
     - Local beat
     - Border beat, direct link
     - Border beat, through the drain
   * - Core handshake, input register
     - E0
     - E0
     - E0
   * - Core FIFO
     - E1
     - E1
     - E1
   * - Local: stage A. Border: sender's link output register
     - E2
     - E2
     - E2
   * - Drain link station
     -
     -
     - E3
   * - Receiver's input register
     -
     - E3
     - E4
   * - Receiver's FIFO
     -
     - E4
     - E5
   * - Stage A
     -
     - E5
     - E6
   * - Stage B
     - E3
     - E6
     - E7
   * - Bank write, ``token_valid`` loaded if ``done``
     - E4
     - E7
     - E8

A token-only item commits, and its ``token_valid`` is loaded, two edges
after it leaves its FIFO head, which is the edge at which a beat in its place
would be written.

Release, grant and first write
------------------------------

The top passes ``token_valid`` of ``u_slice0`` and ``u_slice3`` through one
station. The scoreboard registers the release at the next edge after it sees
the completing token. For a band completed by a local done beat at E0, the
release edge R is E5 for ``u_slice1`` and ``u_slice2`` and E6 for ``u_slice0``
and ``u_slice3``.

.. list-table::
   :header-rows: 1

   * - Step
     - Limit
   * - ``grant_valid`` presented to the drain
     - loaded at most 2 edges after R
   * - Drain, from the edge that takes the grant to the edge that loads the
       band's first ``spad_valid``
     - at most 24 edges for a far slice
   * - Release to the first ``spad_valid``
     - at most 28 edges for every slice (22 expected for a near slice, 24
       for a far one)

Drain read
----------

For a read request loaded into the drain's ``req_*`` register at edge D0:

.. list-table::
   :header-rows: 1

   * - Event
     - ``u_slice1``, ``u_slice2``
     - ``u_slice0``, ``u_slice3``
   * - Top station
     -
     - D1
   * - Slice input register (Q0)
     - D1
     - D2
   * - Stage A (Q1)
     - D2
     - D3
   * - Stage B (Q2)
     - D3
     - D4
   * - Read-clear write, ``drain_rsp_*`` loaded (Q3)
     - D4
     - D5
   * - Top station
     -
     - D6
   * - Response buffer in the drain
     - D5
     - D7

A request that meets other operations at its bank waits in its bank queue,
and every later step moves by the wait. Responses of one slice leave in the
order in which their reads complete, which need not be the order of the
requests. The tag identifies each word.

Figures measured by the testbench
---------------------------------

The latency run derives both figures from port events. An event's edge is
the edge at which the testbench samples the handshake, or the edge after
which ``spad_valid`` is first 1 for the band.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - ``release_latency_cycles``
     - edge of the band's first ``spad_valid``, less the handshake edge of
       its completing local done beat, less 6 for ``u_slice0`` and
       ``u_slice3`` or 5 for ``u_slice1`` and ``u_slice2``, as the maximum
       over the cases measured
     - 28
   * - ``border_latency_cycles``
     - the larger of D + 2 over both links through the drain, where D is
       the done-to-first-write latency of a band completed by a border done
       beat (core 1 to ``u_slice2``, dest east, and core 2 to ``u_slice1``,
       dest west) less that of a band of the receiving slice completed by a
       local done beat
     - 8
   * - ``border_wait_cycles_max``
     - the most cycles that a border FIFO head, not held for a slot free,
       loses at its bank arbiter, over every slice and bank of the run
     - 7
   * - ``drain_wait_cycles_max``
     - the most cycles that a drain read loses at its bank arbiter, from the
       slice's request register to its issue, over every slice and bank
     - 7
   * - ``psum_beats_per_cycle``
     - beats taken at the four core ports per cycle, workload run
     - at least 4.0
   * - ``results_per_cycle``
     - INT8 results written per cycle, workload run
     - at least 4.0

A local beat is written at E4 and a border beat leaves at E2, and every step
after the commit is the same for both, so D + 2 is the border latency from
the link output register to the bank write. The direct links (``u_slice0``
to ``u_slice1`` and ``u_slice2`` to ``u_slice3``) are not measured.

The two wait figures come from ``make bench`` only, because the monitor that
measures them (``tb/bank_wait_monitor.sv``) is bound inside the slices. The
sign-off's bench, gate-level and mutant runs do not bind it, so the age rules
of the bank arbiter are not judged there by this monitor.

Partition ports
===============

Every partition input is captured by a flop and every output is driven by a
flop, except ``scan_en``, ``test_mode`` and the drain's ``spad_ready``. The
budget of each group is in the specification, section Partition port
budgets.

acc_slice
---------

``acc_slice`` has no parameters. The ``east_in_*`` and ``east_out_*`` ports
are the same as the ``west_in_*`` and ``west_out_*`` ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core``
     - in
     - 1
     - synchronous reset from the top's tree, active high, registered at the
       boundary, and it also clears ``core_ready`` directly
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4 each
     - four chains
   * - ``cfg_enable``
     - in
     - 1
     - ``CTRL.ENABLE``, which holds ``core_ready`` at 0 while it is 0
   * - ``cfg_ready``
     - out
     - 1
     - clear sweep finished
   * - ``core_valid``, ``core_ready``, ``core_done``, ``core_dest[1:0]``,
       ``core_addr[8:0]``, ``core_data[127:0]``
     - in, out, in, in, in, in
     - 1, 1, 1, 2, 9, 128
     - core interface, as at the top
   * - ``west_in_valid``
     - in
     - 1
     - link item valid
   * - ``west_in_token``
     - in
     - 1
     - 1 for a token-only item
   * - ``west_in_done``
     - in
     - 1
     - the item carries a token
   * - ``west_in_addr[8:0]``
     - in
     - 9
     - ``{slot, word}``, of which only the slot counts for a token-only
       item
   * - ``west_in_data[127:0]``
     - in
     - 128
     - partial sums, unused for a token-only item
   * - ``west_in_credit``
     - out
     - 1
     - one-cycle pulse per freed FIFO entry
   * - ``west_out_valid``, ``west_out_token``, ``west_out_done``,
       ``west_out_addr[8:0]``, ``west_out_data[127:0]``
     - out
     - 1, 1, 1, 9, 128
     - outgoing link, fields as on ``west_in_*``
   * - ``west_out_credit``
     - in
     - 1
     - credit pulse from the receiver
   * - ``drain_req_valid``
     - in
     - 1
     - read-clear request
   * - ``drain_req_slot[1:0]``, ``drain_req_word[6:0]``
     - in
     - 2, 7
     - word to read
   * - ``drain_req_tag[3:0]``
     - in
     - 4
     - response buffer entry
   * - ``drain_rsp_valid``, ``drain_rsp_tag[3:0]``, ``drain_rsp_data[127:0]``
     - out
     - 1, 4, 128
     - response with the request's tag
   * - ``token_valid[2:0]``
     - out
     - 3
     - one-cycle pulse per committed token: bit 0 core, 1 west link, 2 east
       link
   * - ``token_slot[5:0]``
     - out
     - 6
     - slot of source k in bits 2k+1 to 2k, valid with ``token_valid[k]``
   * - ``slot_free_valid``, ``slot_free_slot[1:0]``
     - in
     - 1, 2
     - clears the three ``done`` bits of the slot

A link item transfers whenever ``*_out_valid`` is 1, without a ready. The
sender sends only with a credit and the receiver's FIFO always has room.
Credit pulses may come in consecutive cycles. A link item carries a token
when ``done`` is 1, either on a beat (``token`` 0) or alone (``token`` 1).

acc_drain
---------

``acc_drain`` has the parameter ``DRAIN_LANES`` (default 4, fixed at 4 in the
design). The ``link_west_in_*``, ``link_east_out_*``, ``link_east_in_*`` and
``link_west_out_*`` groups have the link fields listed for the slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``, ``rst_core``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as on the slice
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4 each
     - four chains
   * - ``cfg_relu``
     - in
     - 1
     - ``CTRL.RELU``
   * - ``cfg_spad_base[15:0]``
     - in
     - 16
     - ``SPAD_BASE``
   * - ``cfg_idle``
     - out
     - 1
     - no band in flight and every buffer empty
   * - ``grant_valid``, ``grant_ready``
     - in, out
     - 1, 1
     - band grant handshake
   * - ``grant_slice[1:0]``, ``grant_slot[1:0]``
     - in
     - 2, 2
     - band to drain
   * - ``grant_group[5:0]``
     - in
     - 6
     - channel group, table entries 4g to 4g+3
   * - ``grant_seq[9:0]``
     - in
     - 10
     - band sequence number of that slice
   * - ``grant_free_valid``, ``grant_free_slice[1:0]``, ``grant_free_slot[1:0]``
     - out
     - 1, 2, 2
     - the band's last read-clear is done, free the slot
   * - ``req_valid``
     - out
     - 1
     - read request, at most one a cycle
   * - ``req_slice[1:0]``, ``req_slot[1:0]``, ``req_word[6:0]``, ``req_tag[3:0]``
     - out
     - 2, 2, 7, 4
     - slice, word and response buffer entry
   * - ``rsp_west_valid[1:0]``, ``rsp_west_tag[7:0]``, ``rsp_west_data[255:0]``
     - in
     - 2, 8, 256
     - responses of ``u_slice0`` (index 0, through a station) and
       ``u_slice1`` (index 1), 4 tag bits and 128 data bits each
   * - ``rsp_east_valid[1:0]``, ``rsp_east_tag[7:0]``, ``rsp_east_data[255:0]``
     - in
     - 2, 8, 256
     - responses of ``u_slice2`` (index 0) and ``u_slice3`` (index 1,
       through a station)
   * - ``link_west_in_*``, ``link_west_in_credit``
     - in, out
     -
     - from ``u_slice1`` east output, credit to it
   * - ``link_east_out_*``, ``link_east_out_credit``
     - out, in
     -
     - to ``u_slice2`` west input, credit from it
   * - ``link_east_in_*``, ``link_east_in_credit``
     - in, out
     -
     - from ``u_slice2`` west output, credit to it
   * - ``link_west_out_*``, ``link_west_out_credit``
     - out, in
     -
     - to ``u_slice1`` east input, credit from it
   * - ``spad_valid``, ``spad_ready``, ``spad_addr[15:0]``, ``spad_data[255:0]``
     - out, in, out, out
     - 1, 1, 16, 256
     - scratchpad interface, as at the top
   * - ``table_valid``, ``table_ready``
     - in, out
     - 1, 1
     - table write handshake
   * - ``table_addr[7:0]``, ``table_data[63:0]``
     - in
     - 8, 64
     - entry and its value

The link station passes ``link_west_in_*`` to ``link_east_out_*`` and
``link_east_in_*`` to ``link_west_out_*`` one edge later, and each credit
back one edge later.

Connections at the top
----------------------

.. list-table::
   :header-rows: 1

   * - Connection
     - Path
   * - ``u_slice0`` east and ``u_slice1`` west, ``u_slice2`` east and
       ``u_slice3`` west
     - direct
   * - ``u_slice1`` east and ``u_slice2`` west
     - through the drain's link station
   * - ``u_slice0`` ``west_in_*``
     - tied to 0
   * - ``u_slice0`` ``west_out_credit``, ``u_slice3`` ``east_out_credit``
     - tied to 1
   * - ``u_slice3`` ``east_in_*``
     - tied to 0
   * - ``u_slice0`` ``west_out_*``, ``u_slice3`` ``east_out_*``
     - to the drop counter
   * - drain requests, responses, tokens and slot frees of ``u_slice0`` and
       ``u_slice3``
     - one station each way
   * - the same of ``u_slice1`` and ``u_slice2``
     - direct
   * - top ``scan_in`` and ``scan_out`` bits 4n to 4n+3
     - ``u_slice``\ n bits 0 to 3
   * - bits 16 to 19
     - ``u_drain`` bits 0 to 3
   * - bits 20 and 21, bit 22
     - the top's core-domain chains, the fabric-domain chain

Resets at the ports
===================

Both clocks run during reset, and each reset must stay low for at least
16 ns. The edges A1, A2, A3 are the first rising ``clk_core`` edges after
``rst_core_n`` falls, and E1 is the first after it rises.

Core reset
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour
   * - ``core{n}_ready``
     - 0 after A2. It stays 0 through the clear sweep and rises after E134
       (or E135) only if ``CTRL.ENABLE`` is 1, which takes a new register
       write, since the reset cleared it.
   * - beats taken at A1 and A2
     - discarded with every other partial sum in the strip
   * - ``spad_valid``
     - 0 after A3. A write transferred at A1 to A3 is a complete, correct
       result. A write pending at A3 is dropped without a transfer.
   * - ``spad_addr``, ``spad_data``
     - not defined while ``spad_valid`` is 0
   * - AHB, access whose address phase ends at least 4 ``clk_fabric``
       cycles after ``rst_core_n`` falls and before E134
     - two-cycle ERROR, no effect
   * - AHB, access whose address phase ends within 4 ``clk_fabric`` cycles
       after ``rst_core_n`` falls or after E134
     - either ERROR, or performed as usual. A write performed before the
       reset takes effect is then cleared by it.
   * - AHB, access in progress when ``rst_core_n`` falls
     - ERROR, or OKAY if the core half had already performed it. A read
       that ends OKAY returns the value that the register held before the
       reset.
   * - ``STATUS``
     - first readable after E134, when bits 3 to 0 read 0xF

A core reset alone leaves the fabric half working. It ends every access
that it cuts with ERROR, and the register bridge starts idle on the core
side. The core half ignores a request that was already raised when its reset
ended.

Fabric reset
------------

F1 and F2 are the first and second rising ``clk_fabric`` edges after
``rst_fabric_n`` falls. A fall closer to an edge than the path from
``rst_fabric_n`` to the tree register and that register's setup time can
move both one edge later.

.. list-table::
   :header-rows: 1

   * - Port or state
     - Behaviour
   * - core registers
     - keep their values
   * - core ports, scratchpad
     - not affected
   * - ``ahb_hreadyout`` during the reset
     - 1, unless an access is held as in the rows below
   * - access whose address phase falls in the reset or at any
       ``clk_fabric`` edge up to the third after ``rst_fabric_n`` rises
     - held with ``ahb_hreadyout`` 0 until the internal fabric reset ends
       (the third ``clk_fabric`` edge after ``rst_fabric_n`` rises), then
       performed
   * - access in progress when ``rst_fabric_n`` falls
     - held with ``ahb_hreadyout`` 0 until the internal fabric reset ends,
       then ended with ERROR. A write took effect once or not at all, and
       never with a wrong address or value. An access whose first data phase
       cycle ends at F1 with the register bridge idle is loaded into the
       bridge whole at F1 and performed once, with the write data that the
       master holds through its data phase. An access that the bridge
       completes at F1 is also ended with ERROR.
   * - data phase in its last cycle (``ahb_hreadyout`` 1) when
       ``rst_fabric_n`` falls
     - ends as presented at F1, because ``ahb_hreadyout``, set from flops
       at the cycle's first edge, cannot be taken back within the cycle
   * - ERROR in its first cycle when ``rst_fabric_n`` falls
     - ends with its second cycle at the next edge, from F1 to F2
   * - ``ahb_hresp``, ``ahb_hrdata``
     - 0 from F2 until the internal fabric reset ends
   * - a further fabric reset while an access is held
     - A reset that falls before the internal reset of the previous one ends
       keeps the access held, and it is performed once after the last reset.
       One that falls in the cycle after the internal reset ends finds the
       access loaded into the bridge at the next edge, so it is performed
       once and ended with ERROR, as an access in progress.

Both resets together
--------------------

Each domain behaves as above and the order of the two releases is free. The
first access that can complete with OKAY is one whose address phase ends, or
that a fabric reset holds until its internal reset ends, at least 4
``clk_fabric`` cycles after E134 of the core domain.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Beats to one row in back-to-back cycles from different sources (for
       example a local beat, then a west beat)
     - The second beat's stage B takes the first one's sum from the forward
       register. The word holds the sum of both. Which source goes first is
       free, and so is the order of every beat of a band, since only the
       sum modulo 2^32 is defined.
   * - Local and border beats for one bank in one cycle
     - The local beat goes first and the border item waits at its FIFO head.
       A border item that has waited 4 cycles goes ahead of the local beat
       and of a drain read. Only the timing changes, never a sum.
   * - West and east items for one bank in one cycle
     - They go in turn. The order is free.
   * - Drain read-clear and a beat of a counted source, same word
     - They cannot meet. Every beat of a counted source is written before
       its token commits, and any later beat of the source for the slot is
       held until the slot is freed, which follows the band's last
       read-clear.
   * - Drain read-clear and a beat from a source that ``EXPECT`` does not
       count, same word
     - The bank serializes them. If the beat is written first, the
       read-clear returns the sum with it (from the forward register when
       back to back). Otherwise the beat is added to the cleared word (the
       forward register holds zero after a read-clear) and belongs to the
       next band of that slot. Which one happens is free, and no sum is lost
       or counted twice. The source's token then counts toward the next
       band of the slot. This is not a supported configuration.
   * - A beat or token for a slot whose ``done`` bit is set for its source
     - It waits at its FIFO head until ``slot_free`` for that slot and then
       starts the source's next band in the slot. The wait begins with the
       item right behind the done item.
   * - Several tokens of one slice and slot in one cycle
     - Every one is counted.
   * - Several releases in one cycle
     - All are queued. Their order in the queue is free.
   * - Table write and the drain's table reads for a newly granted band
     - The reads go first and the write waits. A band uses the entries as
       read at its grant. A write to an entry that a band has already read
       takes effect from the next band that reads it. Write the table only
       between layers.
   * - Two bands of one slice in flight
     - They share that slice's response input, one word a cycle.
   * - AHB access during a core reset
     - See Resets at the ports.
   * - ``DROPS`` write and a dropped beat in the same cycle
     - The count afterwards is 0 or 1. The order is free.
   * - A beat sent past the end of the strip (core 0 with dest 2, core 3 with
       dest 1)
     - The beat leaves the end slice's outer link and is dropped. ``DROPS``
       counts it. Its token-only copies to the other two paths are delivered
       as for any done beat, so the bands of the strip still complete.
       Token-only items that leave the strip are dropped without a count.
   * - ``dest`` = 3
     - Taken as 0 (own slice).
