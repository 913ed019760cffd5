Power-up assertions and read-clear cases
========================================

The gate-level runs of the sign-off on the final top netlist stopped every
test at seed 3 in the first nanoseconds, and three counterexamples of the
protocol models had no bench case of their own. This record covers the
testbench change for the first, the new bench run ``read_clear``, the drain's
unit bench for DR-28 (``make drain-bench``), and the runs on copies of the
RTL with one fix undone.

Assertions before the first reset
---------------------------------

With ``+verilator+rand+reset+2 +verilator+seed+3`` every run on the final
netlist ended with::

   [1000] %Error: drain_port.sv:76: Assertion failed in huia_acc_tb.dut.u_u_slice0.u_drain_port.g_queue[0]: drain_port queue overflow

The saved run was rebuilt with a module bound into the testbench that prints
the slice's reset and the queue state at every clock edge. ``rst_core_n``
falls at 0.1 ns, the top's tree register ``rst_core`` is high after A1
(0.468 ns), and the slice's boundary register only after A2 (1.405 ns). Until
then the register holds its random start value::

   probe 0.468 ns clk 1: rst_core_n 0 slice rst_core 0 slice rst 0 port rst 0 queued 4 push 0 pop 0 request_valid 0
   probe 0.937 ns clk 0: rst_core_n 0 slice rst_core 1 slice rst 0 port rst 0 queued 4 push 1 pop 0 request_valid 1
   [1000] %Error: drain_port.sv:76: Assertion failed ...

At A2 the assertion saw ``rst`` at 0, a random count of 4 and a random push,
so it judged garbage (the printed time is A2, 1.405 ns, in whole
nanoseconds). Seeds 1 and 2 happen to start without a push onto a full queue.

The testbench now turns every assertion off at time zero and on again when
``rst_core_n`` rises after the first power-up reset. Later resets in
mid-traffic keep the assertions on, because by then the partitions' reset
registers hold real values.

.. list-table:: Final top netlist of the saved run, with the partitions' RTL
   :header-rows: 1

   * - Start
     - Old testbench (11 runs)
     - New testbench (12 runs)
   * - ``rand+reset+2``, seed 3
     - 11 stop at 1.405 ns on the assertion
     - 10 pass, ``reset_fabric`` and ``reset_both`` fail
   * - seeds 1 and 2, all ones
     - 9 pass, ``reset_fabric`` and ``reset_both`` fail
     - 10 pass, ``reset_fabric`` and ``reset_both`` fail

The two failures are not related to the assertions. On the synthesized and on
the final top netlist, at every start, a register write in progress when
``rst_fabric_n`` falls ends OKAY, where the RTL ends it with ERROR::

   BENCH ERROR [reset_fabric] edge 1119: write in progress when rst_fabric_n fell at 1032.511 ns ended OKAY at 1037.739 ns (fabric cycle 0)
   BENCH ERROR [reset_both] edge 11372: fabric reset at core cycle 0: write in progress when rst_fabric_n fell at 10639.337 ns ended OKAY at 10644.735 ns

Both runs pass on the RTL from every start. Both netlists of the saved run
were older than the last changes to the AHB slave and the layer registers:
the synthesized netlist dated from before them, and the top layout had been
made from an even older copy, which the flow did not refresh. The rebuilt top
is judged again in ``runs/huia_acc_route_rebuilt.rst``.

Bench run ``read_clear``
------------------------

The sign-off allows twelve bench runs, so the new cases share one run. They
follow in this order:

* Three done beats complete a band of ``u_slice1``, once on one word taken in
  one cycle, once on three banks timed to commit in one cycle (model rule 2).
* Core 2 writes bank 0 of ``u_slice2`` in every cycle while a band of slot 1
  drains, so the bank's last words are read-cleared after word 127 has
  answered. Core 3's next band of slot 1 waits at the east FIFO head with
  beats for those words (rule 3). The bench's model checks both bands.
* With ``EXPECT`` of ``u_slice1`` at 2, core 1 adds one to every lane of
  word 8 in every cycle while cores 0 and 2 complete the band. The bank then
  sees a beat, the read-clear and a beat on one row in consecutive cycles
  (rules 5). With scale 1 and shift 0 the results are the sums, and the two
  bands of the slot must add up to the 100 beats. The passing run gives
  ``word 8: 57 beats before the read-clear, 43 after``.

Runs on RTL with one fix undone
-------------------------------

Each copy of ``rtl/`` was built in Verilator as the sign-off builds the bench.

.. list-table::
   :header-rows: 1

   * - Fix undone
     - Run
     - First failing line
   * - Free after every response (rule 3): the drain frees the slot when the
       response of the band's last requested word arrives
     - ``read_clear``
     - ``write 00ac (slice 2 slot 1 sequence 2 word 96): expected ...0007807f..., received ...00f37f80...``
   * - Forward register loaded on read-clears (rule 5): its clock gate
       enabled by ``b_write & ~b_drain``
     - ``read_clear``
     - ``word 8 lane 0 of slot 0 in u_slice1 holds 57 and 100 in its two bands, expected 100 in all``
   * - DR-28: the free of ``drain_control`` as it was before the fix
     - ``make drain-bench RTL_DRAIN=...``
     - ``drain control gave 1 frees for two bands that finished together``
   * - Token commit at the write (rule 2): the token reported as its item
       leaves the FIFO head
     - all 12 runs
     - none, every run passes

The eleven older runs all pass with the forward register fix undone, so that
rule had no case before. With the free fix undone, seven of them fail as well.

The rule 2 case cannot fail at full size. The first read-clear of a band comes
at least 8 cycles after its release, and an item that has left its FIFO head
is written within 2 cycles, so an early token changes nothing that the ports
show. The same holds for the model's trace of rule 3 with word 0 answering
last, because a drain read waits at most about 8 cycles at its bank.

Drain unit bench (DR-28)
------------------------

``tb/acc_drain_tb.sv`` drives the grants, the responses of the four slices
and the table port of ``acc_drain``, and checks every request, free and
scratchpad write against the reference arithmetic. It also holds an instance
of ``drain_control`` alone, whose credits and arrivals it drives directly.

Through the drain's ports the two bands in flight can never finish in one
cycle. Credits return only as the response buffer is read in request order,
so a held response of the older band stops the newer band after 15 requests::

   [acc_drain] edge 497: newer band stopped after 15 requests while word 127 of band 0 was held

Fixed delays of the older band's last word from 0 to 160 cycles gave the same
result, with both slots freed and every write correct. The case that DR-28
describes therefore needs ``drain_control`` alone, where every credit comes
back at once::

   [acc_drain] edge 310: drain control: last arrivals at edges 298 and 298, 2 frees
   [acc_drain] edge 310: drain control freed slot 11 at edge 299 and slot 5 at edge 300

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/huia_acc.toml --only bench -j 4``
     - PASS, 16 of 16 items, 12 runs
   * - Bench in Verilator, RTL, zero start, ``rand+reset+2`` seeds 1 to 3,
       all ones
     - 12 of 12 at each start, 2.1 s for the 12 runs
   * - ``make bench`` (four-state simulator)
     - 12 of 12
   * - ``make drain-bench``, and the same bench in Verilator
     - pass

Not checked here: coverage and mutants with the new run, the new run on the
netlists beyond the saved final top netlist.
