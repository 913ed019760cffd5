Clock-path slew limit
=====================

No constraint limited the slew on clock paths, so nothing held the trees to
a slew that the flops' tables and the clock-to-Q budget assume. Every SDC now
sets ``set_max_transition -clock_path 90 [all_clocks]`` (derived in the
specification, Clock-path slew), and ``make clock-slew`` reads the slew at
every pin of the clock network on each final layout, at SS, FF and TT, in
both modes: the clock ports, the spine, the taps and pads, every buffer and
clock gate, the partitions' clock pins from both sides, and the clock pins of
every flop and macro.

You can repeat it from the project root, after the sign-off runs::

   make clock-slew

Before the limit
----------------

On the layouts of ``make_signoff_1`` the partitions' trees reached 71.8 ps
(slice) and 78.4 ps (drain) at SS, and the stock top tree 129.3 ps, where
one ``BUFx12_ASAP7_75t_R`` drove 2.4 to 4.2 kOhm of trunk wire::

   clock_slew: FAIL: huia_acc func SS: 2854 of 33649 clock pins over the limit, worst 129.3 ps at clkbuf_leaf_3_clk_core/A (limit 40.0 ps)

(That line is the bad-input case of ``make test-top-scripts``, a limit of
40 ps on the old top.) At 90 ps the old top tree failed with 9 pins over at
SS.

Final layouts
-------------

The spine's segments are at most 70 um long. Worst slew in ps, the same in
both modes (runs ``huia_acc_spine`` and the partition runs that it uses):

=============  =============  =====  =====  =====
Level          Pins read      SS     FF     TT
=============  =============  =====  =====  =====
``acc_slice``  6,548          63.7   42.0   48.7
``acc_drain``  6,162          71.9   45.3   53.7
``huia_acc``   33,835 (flat)  78.8   57.5   63.8
=============  =============  =====  =====  =====

The top's worst pin is the input of a leaf buffer of register group 4
(``clkbuf_leaf_0_clock_group_4_out/A``). The sign-off's own clock slew
figure at TT is 30.9 ps at the top.

The script fails on a limit that no tree meets, on a mode without clocks and
on a partition's parasitics left out (``make test-top-scripts``). It does not
check the parasitics of the one piece of a clock net just inside a
partition's pin by itself, because the timer reports nothing for it; a whole
missing partition SPEF is caught through that partition's own clock nets.
