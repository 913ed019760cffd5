Core reset cases of a register read
===================================

Run ``core_reset_read_1_4``: ``make core-reset-cases`` on the checkout's
build folder, on the RTL of release 1.4 (``4522dd0``, unchanged since), and
three cases of the locked testbench on the planted fault's copy. Each
simulation of the directed cases took under a second.

What the cases do
-----------------

``tests/core_reset/core_reset_read_cases_tb.sv`` drives the strip's ports
alone, with both clocks at their rates and the cores idle. It writes
``SPAD_BASE`` with a value of its own, reads it, and drops ``rst_core_n`` for
16 ns at one point of the read; then it polls ``STATUS`` until the core
domain answers. The falls run in steps of 0.1 ns from 0.9 ns before the
``clk_fabric`` edge that ends the read's address phase to 16.0 ns after it
(a read without a reset ends 15.0 ns after that edge), 170 in all. Each read
must end with a two-cycle ERROR or with OKAY and the value that the register
held before the reset (``doc/interface.rst``, Core reset), and never hang.
The sweep fails unless it sees both outcomes.

Results
-------

On the RTL::

   NOTE a read without a reset takes 15.008 ns from its address phase to its end
   NOTE 103 reads ended OKAY, 67 ERROR; the first OKAY at 5.80 ns, the last ERROR at 5.70 ns
   CORE RESET CASES PASS

Every fall up to 5.7 ns after the address phase ends with ERROR, and every
later one with OKAY and the register's value.

With the falls moved past the read (``+sweep_from=20``), every read ends
OKAY and the sweep's guard fails::

   FAIL 35821.593 ns: the falls did not give both outcomes, so the sweep missed the access
   CORE RESET CASES FAIL: 1 errors

Planted fault
-------------

``tests/faults/bridge_rdata_every_cycle.patch`` makes the core side of the
register bridge load its read data in every cycle but the one that
completes an access (``rtl/top/reg_bridge_core.sv``, the read data's enable
inverted). The data then arrives one ``clk_core`` cycle after the
acknowledge, and in a read without a reset the fabric side takes it no
earlier than two ``clk_fabric`` cycles after the acknowledge, through its
two-flop synchronizer, so such a read cannot show it. A core reset that follows the acknowledge, though,
clears the layer registers' read data, which the faulty enable copies into
the bridge before the fabric side takes it. The locked testbench's
``reset_core``, ``reset_both`` and ``registers`` cases pass on that copy
(``BENCH PASS`` each, seed 1), since none of them cuts a read with a core
reset. The directed cases fail at 28 falls, 5.8 to 8.5 ns after the address
phase::

   FAIL 12535.969 ns: fall 5.80 ns: OKAY read of SPAD_BASE returned 00000000, which held 0000a043
   ...
   CORE RESET CASES FAIL: 28 errors

Landing test
------------

``bash .ci/run`` in a clean clone of ``c2d7f4f`` with an empty HOME passed in
784 s, the core reset cases and their planted fault among its steps.

Not run
-------

The cases run on the RTL only, not on the synthesized or routed netlists.
The other cases of the locked testbench were not run on the fault's copy.
