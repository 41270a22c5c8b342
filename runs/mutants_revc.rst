Mutant draws of power revision C
================================

The RTL of commit 834285a (power revision C) was drawn four times by ``signoff run signoff/ptu.toml --only lock,design,bench,coverage,mutants``: the default draw, ``--seed 1``, ``--seed 2`` and ``--seed 3`` (not drawn before), each with its own ``--out``. The bench and its cases are locked and were not changed. Every draw passed both bars.

.. list-table::
   :header-rows: 1

   * - Draw
     - All (30)
     - Control (20)
     - Survivors
   * - default
     - 27 caught, 3 hung, 1 proved equivalent and redrawn
     - 16 caught, 4 hung
     - none
   * - ``--seed 1``
     - 28 caught, 2 hung, 2 proved equivalent and 1 set aside by rule, each redrawn
     - 18 caught, 2 hung
     - none
   * - ``--seed 2``
     - 28 caught, 2 hung
     - 16 caught, 3 hung, 1 proved equivalent and redrawn, 1 survivor
     - 94 (``ptu_regs.v`` line 412, the survivor of base revision B)
   * - ``--seed 3``
     - 24 caught, 3 hung, 3 survivors
     - 18 caught, 2 hung
     - 6, 10 and 22, below

Mutants in the changed lines
----------------------------

Five mutants fell in the lines that the revision changed, and every one was caught:

.. list-table::
   :header-rows: 1

   * - Draw and number
     - Mutant
     - Caught by
   * - ``--seed 1``, 1
     - ``table_request[1]`` stuck at 0 in the enable of ``u_rule_lane1.u_table_gate``
     - ``reset_core``
   * - ``--seed 1``, 13
     - the gated clock of ``u_bank0_slice2`` stuck at 1
     - ``reset_core``
   * - ``--seed 1``, 100
     - ``write_bank == bank`` stuck at 0 in ``bank_clock_enable``
     - ``workload``
   * - ``--seed 2``, 12
     - the enable of the gate of ``u_bank3_slice0`` stuck at 0
     - ``sparse``
   * - ``--seed 2``, 22
     - a constant bit inverted in ``read_bank == bank``
     - ``overflow``

Survivors
---------

Mutant 94 of ``--seed 2`` is the survivor of base revision B, and the proof in ``make formal`` that it cannot be seen at the register unit's outputs in functional mode still stands (runs/mutants_base.rst).

The three survivors of ``--seed 3`` lie outside the changed modules, in lines that earlier draws had not reached:

.. code-block:: text

   note: survivor 6 (all): rtl/ptu_clock_gate.v:9: u_trigger.g_port[0].g_class[0].u_count_gate.test_enable stuck at 1 at pin SE of u_packer.ring[2].u_gate.u_icg
   note: survivor 10 (all): rtl/ptu_revision_id.v:42: u_regs.u_revision_id.revision[4] stuck at 0 (Yosys's $dff, pin Q, bit 4 of 8)
   note: survivor 22 (all): rtl/ptu_packer.v:211: u_packer.alone_end[4] inverted in '(|level[7:5]) ? {1'b1, level - 8'd32} : {1'b0, level}', in the logic of u_packer.alone_next (Yosys's $mux, pin A, bit 4 of 9)

Revision bit 4 is 0 in this level, and its flop loads its TIELO at every edge, so mutant 10 can change an output only before the first ``clk`` edge. Mutant 6 holds one packer ring slot's clock gate open. Sign-off's own analysis left both undecided, not proved. Mutant 22 changes the packer's level arithmetic for a record kept alone. None of the three has been answered yet by a proof or by a test: the bench is locked for this revision, so no case can be added, and they stay listed as weaknesses of the bench. The ``--seed 3`` draw still catches 27 of 30 and 18 of 20, above the bars of 26 and 14.
