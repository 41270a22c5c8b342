Bench guards on bad copies
==========================

Three guards of the bench fail a run that did not reach the case it was written for, and no run on the good sources fails them:

* the held-read guard of ``reset_axi``, which fails when none of the three line reads held by the writer's bank was still waiting when the AXI reset ended;
* the fill limit of the start table check in ``trigger``, which fails when 12 fills have not read back an odd offset in every entry past 0;
* the compare guard of the same check, which fails when the decode after a fill did not compare an entry past 0 with the trace.

tests/cases/bench_bad_input.sh shows each of them failing. For each case it copies the tracked sources to a temporary folder, changes one line there, cuts the bench runs of the copy's design.json down to the one run that holds the guard, and runs ``signoff run signoff/ptu.toml --only lock,design,bench`` in the copy with its own ``--out`` under build/bench-bad-input. A case passes only when sign-off exits 1 with design passed and bench failed, the run ends in ``BENCH FAIL``, and every ``ERROR`` line of the run is the expected message. The script stops a case when the line to change is missing or appears twice. The repository's sources are not changed.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Run
     - Lines printed
   * - ``held_read``
     - ``bank_busy`` tied to 0 in ``ptu_trace_store.v``, so that a line read is issued while the writer is in its bank and never waits
     - ``+test=reset_axi +seed=2``
     - ``ERROR t=8392000 cycle=10074 reset_axi: no line read was still waiting when the AXI reset ended``, ``BENCH FAIL 1 errors in reset_axi``
   * - ``fill_limit``
     - fill limit of 1 in ``check_start_offsets``, where the first fill leaves some entry with an even offset
     - ``+test=trigger``
     - ``ERROR t=143110000 cycle=171800 trigger: 1 fills left a start table entry with no odd offset``, ``BENCH FAIL 1 errors in trigger``
   * - ``start_short``
     - the first fill stops once TRACE_WRITE_POINTER reads 900 or more, which leaves line 960 and start table entry 15 unwritten, and later fills stop at 965 as before
     - ``+test=trigger``
     - ``ERROR t=137319000 cycle=164848 trigger: TRACE_START 15 was not compared after a fill to line 902``, ``BENCH FAIL 1 errors in trigger``

Each run printed its message once and no other error. The ``held_read`` line is the one that Mutant draws of the base level with the revision field (Bench guards seen failing) records for the same change, at the same cycle.

Run
---

.. code-block:: text

   SIGNOFF_JOBS=2 make bench-bad-input

.. code-block:: text

   PASS  held_read: the run failed, 1 of 1 ERROR lines are the expected message (61 s)
   PASS  fill_limit: the run failed, 1 of 1 ERROR lines are the expected message (64 s)
   PASS  start_short: the run failed, 1 of 1 ERROR lines are the expected message (76 s)

The target took 3 min 22 s on two cores and exited 0. Most of each case is the Verilator build of its copy. The simulations took 0.1 s (``reset_axi``), 1.9 s and 10.8 s (``trigger``), against 6.0 and 6.4 s for the good ``trigger`` run in two runs of ``make bench``. The target was run twice with the same lines printed. It is not in CI, since it takes more than a minute.

The script itself was seen failing on three wrong cases, each from a temporary edit of the script. With the expected message of ``held_read`` changed to "core reset" it printed ``FAIL  held_read: 1 of 1 ERROR lines are not the expected message``. With the line to change in ``fill_limit`` set to a limit of 13, which the bench does not contain, it printed ``FAIL  fill_limit: the bad copy was not made``. With ``held_read``'s change reduced to an added space, the bench passed and it printed ``FAIL  held_read: sign-off exited 0, expected a failed bench and a passed design``. Each exited 1.

The unchanged sources passed ``make bench`` (``signoff run signoff/ptu.toml --only lock,design,bench``) at the same commit, with 13 of 13 bench items passed and ``rtl_simulation_s`` 13.2 s.

Limits of the cases
-------------------

* ``start_short`` isolates the compare guard only while the fills after the short one read back an odd offset in every entry within the limit. The copy made 7 fills in all, and the good ``trigger`` run makes 5. If a change to the traffic needs more, the fill limit fires as well and the case fails.
* ``fill_limit`` needs the first fill to leave some entry even, which holds while the good ``trigger`` run needs more than one fill (it needs 5).
* The lock check reads N/A in the copies, because no locked files stand beside them. The lock was checked by ``make bench`` on the repository.
* Only the run that holds each guard was simulated on each copy, and the patched benches of ``ptu_eco`` and ``ptu_meco`` were not run on bad copies.
