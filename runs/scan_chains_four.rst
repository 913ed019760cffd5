Four drain scan chains
======================

The drain's two scan chains held 2,599 flops each against 1,406 to 1,407 in
a slice chain, so they set the shift length of every pattern for the whole
strip: 26.0 us a pattern at 100 MHz, against 14.1 us for a slice chain.

The drain's scan ports were widened from two to four chains and the top's
from 21 to 23 (drain chains 16 to 19, the top's core-domain chains 20 and 21,
its fabric chain 22). This was the only change to ``rtl/`` after the freeze.
The chains are stitched by location after the first global placement, so
the RTL change carries through the layout flow without a script change but
for the top's chain numbers.

You can repeat the check from the project root, after the sign-off runs::

   make scan-shift

=======================  ======================  ======================
Figure                   ``make_signoff_1``      ``huia_acc_spine``
=======================  ======================  ======================
chains                   21                      23
slice chain (flops)      1,406 to 1,407          1,406 to 1,407
drain chain (flops)      2,599                   1,299 to 1,300
top chains (flops)       467, 470, 102           467, 470, 102
scan flops               28,745                  28,745
longest chain            2,599                   1,407
shift per pattern        26.0 us                 14.1 us
=======================  ======================  ======================

The shift simulation of the routed netlists passes through every chain::

   scan-shift: 28745 scan flops in huia_acc, 23 chain ports, 5947 shift cycles
   scan-shift: chain 16: 1299 flops, inverted
   scan-shift: chain 19: 1300 flops, true
   scan-shift: PASS: 23 chains shift

Synthesis, equivalence of the drain and the top with their RTL, the bench,
the drain's own bench and both sign-off runs pass with the wider ports. The
drain's sign-off ``record`` check failed once on its routed wire length
(172,280 um against 177,121 um recorded, 2.7% apart), and its figures were
recorded again with ``--record``. The drain gained four pins on its south
edge and the top four on its west edge, with no change of outline or of the
closest pin spacing.
