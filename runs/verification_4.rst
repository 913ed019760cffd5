Symmetric saturation of release 1.2
===================================

Release 1.2 clamps each lane's result to [-127, 127], so 0x80 is never
written (``doc/plan.rst``, Arithmetic of the lanes). This record covers the
directed cases, the mutant that restores -128 and the sign-off's mutant draw
on the changed drain. You can repeat the runs from the project root::

   make bench drain-bench mutant-saturation
   python3 -m unittest tests/test_huia_model.py
   signoff run signoff/acc_drain_1_2.toml -j 10 --only bench,gatesim,mutants,faults --out build/check/acc_drain_1_2

Directed cases
--------------

The ``saturation`` run of ``tb/huia_acc_tb.sv`` gives every lane inputs whose
r is -2^20, -130, -129, -128, -127, -126, -1, 0, 1, 126, 127, 128, 129 and
2^20, in two channel groups and on eight bands, with ``CTRL.RELU`` 0 and 1.
One group passes each value straight through (scale 1, shift 0), the other
reaches the same r through bias, scale and rounding shift. Every result is
compared with the byte that the specification gives for its r, typed into
``tb/huia_tb_pkg.sv``, and with the reference model. The bands drain back to
back (the widest gap between writes is 8 edges, and the run fails above 16),
so both parameter sets are in use. The run then plays the model's two
generated cases ``saturation`` and ``saturation_relu``. Every run of the
testbench also fails on any write that holds the byte 0x80. The drain's own
testbench drives ``cfg_relu`` as well and checks 4,096 saturation results.

.. list-table:: ``+test=saturation`` on the RTL, ``CTRL.RELU`` 0
   :header-rows: 1

   * - r
     - Result
   * - -2^20, -130, -129, -128, -127
     - 0x81
   * - -126
     - 0x82
   * - 126, 127
     - 0x7E, 0x7F
   * - 128, 129, 2^20
     - 0x7F

With ``CTRL.RELU`` 1 every negative r gives 0x00. The run is the twelfth of
the drain's sign-off bench (``designs/acc_drain.json``), so the sign-off's
gate-level simulation runs it on the routed 1.2 drain. The top's list holds
the sign-off's twelve runs already, so there the ``registers`` run calls the
same checks.

Mutant restoring -128
---------------------

``tests/faults/saturation_minus128.patch`` puts the old clamp back into
``drain_lane.sv``. It is an entry under ``[[fault]]`` of
``signoff/acc_drain_1_2.toml``, which the sign-off plants in a copy of the
project (check ``faults``), and ``make mutant-saturation`` (in CI) applies it
to a copy of the sources and runs ``saturation`` and ``workload``.

.. list-table::
   :header-rows: 1

   * - Run on the mutant
     - Result
   * - ``saturation``
     - BENCH FAIL: ``write to 2400 holds 0x80 in byte 0``; ``saturation
       with relu 0: 1208 of 4096 results differ from the specified ones``
   * - ``workload``
     - BENCH FAIL: ``write to 0000 holds 0x80 in byte 3``
   * - ``make drain-bench``
     - BENCH FAIL on the same 0x80 check
   * - model unit tests with the old clamp
     - 10 failures
   * - sign-off ``faults``
     - PASS, 1 of 1, caught by the bench

Sign-off mutants on the changed drain
-------------------------------------

The drain's mutant draw passed both bars with 26 of 30 (86.7%) and 17 of 20
control mutants (85%). Its survivors are those of release 1.1, renumbered by
one where the draw moved: 9 and 98 (lane valid bits), 25, 27 and 28 (drain
control's free and finish logic), 92 (table ready) and 106 (idle). Their
reasons stand in ``runs/verification_1.rst``. No survivor lies in the
saturation logic.

Not covered: the testbench infers that both parameter sets were used from
bands draining back to back and cannot see the set register itself.
