Mutant draws of the base level with the revision field
======================================================

The base level ``ptu`` at commit 794959f (PTU_ID bits 7:0 from ``ptu_revision_id``) was drawn three times by ``signoff run signoff/ptu.toml --only lock,design,bench,mutants -j 4``: the default draw, ``--seed 1`` (not drawn on the base level before) and ``--seed 2``, each with its own ``--out``. The bench and the RTL were not changed for these runs.

Draws
-----

.. list-table::
   :header-rows: 1

   * - Draw
     - All (30)
     - Control (20)
     - Survivors
     - Mutants of ``ptu_revision_id.v``
   * - default
     - 28 caught, 2 hung, 1 proved equivalent and redrawn
     - 15 caught, 5 hung
     - none
     - ``revision[2]`` stuck at 1, caught (``reset_both``)
   * - ``--seed 1``
     - 28 caught, 2 hung, 2 proved equivalent and redrawn, and set aside by rule and redrawn 8 times by sign-off's note (mutants.csv lists one)
     - 18 caught, 2 hung
     - none
     - ``revision[4]`` inverted, caught (``reset_both``)
   * - ``--seed 2``
     - 29 caught, 1 hung
     - 16 caught, 3 hung, 1 survivor, 1 proved equivalent and redrawn
     - 94, ``ptu_regs.v`` line 412
     - ``revision[4]`` stuck at 1, caught (``reset_both``)

The one survivor is the mutant that release 1.3 listed at line 401, moved down by the revision instance:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 224 s
           note: survivor 94 (control): rtl/ptu_regs.v:412: u_regs.table_access stuck at 0 in 'table_access | trace_access', in the logic of u_regs.waiting_next

No bench case was written for it, because it cannot be seen at the ports in functional mode, and a proof stands in its place. Sign-off's draw is unchanged by the proof and still reports mutant 94 as a survivor of the ``--seed 2`` draw (19 of 20 control mutants caught, above the bar).

Why the mutant is hidden
------------------------

``dropped`` marks an access that the AXI reset met while the register unit still waits for a rule table or the trace store, so that the unit's late done pulse gives no response. In the cycle of a table access (``executing`` high) no unit request is pending yet, so the mutant's ``waiting_next`` is 0 there, and ``dropped`` stays clear for one cycle when ``axi_reset`` rises in exactly that cycle. From the next cycle on, while ``axi_reset`` is still high, both versions set ``dropped`` alike and hold ``response_valid`` low. The difference could only reach ``response_valid`` if ``axi_reset`` were high for a single ``clk`` cycle.

``axi_reset`` comes from the synchronizer on ``axi_clk``, which in functional mode has an edge at every other ``clk`` edge, so it stays high for at least two ``clk`` cycles whatever the pin does, and for 16 cycles at the minimum low time of the specification. In test mode, where ``axi_clk`` follows every ``clk`` edge, a pin low for one cycle gives a one-cycle ``axi_reset`` and the mutant is seen.

Proof
-----

``make formal`` (formal/, outside CI) compares ``ptu_regs`` with a copy in which ``table_access`` is replaced by 0 in that expression. The copy is made by sed from the current RTL, and the recipe stops if the edit no longer finds its line. Both copies sit behind the real ``ptu_clock_divider`` and AXI ``ptu_reset_sync``. The phase pin toggles every ``clk`` cycle and the AXI reset pin stays low for at least 16 ``clk`` cycles once it falls. Every other input of the unit, the core reset included, is free in every cycle, and both copies start from all zeros. The gated flops are read as enabled flops on ``clk`` (yosys ``formalff -declockgate``) with a behavioural model of the clock gate cell (formal/ptu_cells.v).

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Setting
     - Result
   * - ``specification``
     - abc pdr
     - functional mode, AXI reset at least 16 cycles
     - PASS, all 24 outputs equal in every cycle (3 s)
   * - ``reach``
     - smtbmc z3, 48 steps
     - as above
     - PASS, covers reached: a table access met by the AXI reset in its first cycle (step 8), that access finished by the table after the reset (step 23), a later table access answered (step 27)
   * - ``short_reset_test_mode``
     - smtbmc z3, 12 steps
     - test mode, AXI reset pin low for 1 cycle
     - FAIL as required: ``response_valid`` differs at step 5

The target passes only when the first two pass and the third fails, and a timeout (900 s each) or an undecided result fails it.

Two probes were run outside the target on a copy of formal/. With the pin's minimum set to one cycle in functional mode, abc pdr still proved the outputs equal, which confirms that the divided clock and not the reset length hides the mutant. With ``dropped <= dropped & waiting_next`` as the mutant (an AXI reset never drops an access) under the specification's settings, abc pdr gave a counterexample at step 24, so the comparison sees a change of this logic when one can be seen.

The target was seen failing once on a bad input: with the ``specification`` task set to test mode and a one-cycle minimum, ``make formal`` printed ``specification: FAIL, got 'FAIL', expected PASS`` and exited 2 (failed assertion at ``ptu_regs_mutant_miter.sv`` line 197, ``response_valid``, step 5). With ``FORMAL_TIMEOUT=1`` every task gave no status and the target failed.

Bench guards seen failing
-------------------------

Two guards of the bench had never failed. Each was seen failing once on a temporary change, built outside the repository's sources and not committed:

* The held-read guard of the ``reset_axi`` run (``no line read was still waiting when the AXI reset ended``): with ``bank_busy`` tied to 0 in ``ptu_trace_store.v``, so that a line read never waits for the writer, the run failed with that message and no other: ``ERROR t=8392000 cycle=10074 reset_axi: no line read was still waiting when the AXI reset ended``, then ``BENCH FAIL 1 errors in reset_axi``. The unchanged bench passed the same run.
* The start table check's limit in the ``trigger`` run: with the bench's test for an odd entry changed to an offset of 33, which the store never writes, the run filled the store twelve times and ended with ``ERROR t=1166657000 cycle=1400548 trigger: 12 fills left a start table entry with no odd offset`` and ``BENCH FAIL 1 errors in trigger``, after 13.7 s of simulation.

The second probe also gives the worst case of the ``trigger`` run, which the 12-fill limit bounds at about 14 s.

Bench time
----------

The bench was not changed. ``signoff run signoff/ptu.toml --only lock,design,bench -j 4`` passed 13 of 13 items, and sign-off's ``rtl_simulation_s`` for its ten runs was 17.1 s (``trigger`` 7.7 s, ``overflow`` 2.8 s, ``workload`` 2.0 s, ``sparse`` 1.6 s, the rest under 1 s each). The benches of the three draws read 12.8, 16.4 and 11.0 s. The limit is 40 s.

Not run
-------

* No draw was made of ``ptu_eco`` or ``ptu_meco``, and their benches were not run, since tb/ and the patches did not change.
* Gate simulations were not run, since neither the RTL nor the bench changed.
* The proof starts both copies from one state of all zeros. A state that no reset and no input sequence can reach from there, such as unequal power-up values in the access registers, is not covered.
