Bank arbiter waits and the border latency figure
================================================

The protocol model's counterexample rows 6 and 7 (a border item held behind
the local beat, a drain read losing its port turn) fail when a head waits 8
cycles. The bench's ``collisions`` run reached both cases but measured only
that the traffic finished, not the waits themselves. The bench's
``border_latency_cycles`` printed the first link measured, not the worse of
the two links through the drain.

You can repeat the runs from the project root::

   make bench

``tb/bank_wait_monitor.sv`` is bound into every ``acc_slice``. It counts, for
each slice and bank, the cycles that a west or east FIFO head (when the band
tracker does not hold it for a slot free) and a drain read (from the slice's
request register to its issue) ask for the bank and are not granted. A run
fails on the eighth lost cycle. The model fails only on the ninth, so the
bench is one cycle stricter.

==============  =========================  ========================
Run             ``border_wait_cycles_max``  ``drain_wait_cycles_max``
==============  =========================  ========================
workload        3                          4
backpressure    3                          4
band_switch     2                          4
registers       5                          4
collisions      5                          6
random          4                          4
read_clear      5                          6
==============  =========================  ========================

Every run of ``make bench`` passes. On copies of the RTL with one rule
broken, the new check failed each time:

* border age threshold 7 instead of 4 (``bank_arbiter.sv``): only the new
  check failed, ``BENCH ERROR u_slice2 at 19145.721 ns: east head for bank 1
  has waited 8 cycles at the bank arbiter``;
* drain age threshold 7 (``drain_port.sv``): only the new check failed, with
  16 drain heads at 8;
* aged border priority removed: border waits reached 997 cycles, and the
  existing 500-cycle checks failed too;
* aged drain priority removed: drain waits reached 1,187 cycles, and the
  existing 1,200-beat checks failed too.

``border_latency_cycles`` is now the larger of the two links through the
drain (``u_slice1`` to ``u_slice2`` and back). Both give 6 on the RTL, so
the figure stays 6. On a copy with one more register on the drain station's
east-to-west path the old bench printed 6 and the new one 7. The direct links
(``u_slice0`` to ``u_slice1``, ``u_slice2`` to ``u_slice3``) are not
measured.

What is not covered: the monitor is part of ``make bench`` only. The
sign-off's bench, gate-level and mutant runs do not bind it, because the
sign-off's bench may not reach inside the design and at the slice level its
gate-level run has a netlist where the monitor's signals are. Their runs
print that the waits were not measured, and the arbiter's age rules are not
judged there by this monitor. Mutant survivors 28 and 29 of the drain level
(drain control's finish logic) stay listed in ``runs/verification_2.rst``.
