Power checks of revision C on bad inputs
========================================

Power revision C gives every macro a clock gate of its own, so a trace macro that is written in about a quarter of the workload's cycles counts well under the 2.5 mW that IR analysis asks of it. ``power.macro_mw`` of ``fakeram_256x64`` makes up the difference, and sign-off adds it to all twenty instances. Two own checks read one sign-off run of a level and its configuration:

* scripts/check_macro_power.py holds every macro instance to its stated power (2.5 mW a trace macro, 1.5 mW a rule macro), as its Liberty power from ``power/instances.tsv`` plus ``power.macro_mw``. It now also prints the least active trace macro, the workload run and window that the power check used, how far ``power.macro_mw`` is above or below what that macro needs, and how far the rule macros count above their stated 1.5 mW, so that the IR figure is labelled pessimistic with its basis.
* scripts/liberty_power.py prints ``power_mw`` and its breakdown from report.json, subtracts ``power.macro_mw`` times the number of instances of the master, and fails when that workload power from Liberty alone is above 40 mW (``LIBERTY_POWER_LIMIT_MW`` overrides the limit). It also fails when the difference does not match the sum of the internal, switching and leakage figures, which hold no added macro power, because the configuration then is not the one that the run used.

scripts/own_checks.sh runs the second script after the macro power step on every level (``liberty_power``).

The window is read from the power check in report.json. Sign-off notes ``activity is counted from START to END ns of the run's LENGTH`` only when ``power.from_ns`` or ``power.to_ns`` is set, and ``workload_ns`` is then END less START. Without either setting the window is the whole run, 0 to ``workload_ns``. The run, mode and corner come from the check's ``total`` item. The macro check fails when report.json, its power check or ``workload_ns`` is missing, when a window is set in the configuration and not noted in the run (or the reverse), and when the noted window does not match ``workload_ns``.

Fixture
-------

No sign-off output of revision C exists yet. A fixture folder was built in build/power-scripts/ by a short Python script there, in the shape that signoff 1.6d writes: report.json with its figures and a power check with the items ``annotated``, ``total`` and ``period/clk`` and its notes, and ``power/instances.tsv`` with the columns ``instance``, ``cell``, ``internal_w``, ``switching_w``, ``leakage_w`` and ``total_w``. It has the twenty macros under their layout names and about 49,500 standard-cell rows, and its figures are sums of its rows as sign-off makes them. The macro rows follow the plan's estimate (trace macros of banks 1 to 3 at about 0.93 mW, bank 0 at 1.31 mW, rule macros at 3.38 mW), with ``power.macro_mw`` at 1.6 mW and a window of 22,263.6 to 23,329.8 ns of a 119,535 ns run. The fixture's figures are made up and are no estimate of the design. Its configuration is signoff/ptu.toml with a ``[power]`` table added. Each bad input is a copy of the fixture or its configuration with one change.

Good fixture
------------

.. code-block:: text

   macro u_trace_store.u_bank1_slice1.u_ram           trace Liberty  0.930 mW + 1.600 =  2.530 mW (at least 2.5) ok
   macro u_rule_lane0.u_rule_table.u_ram              rule  Liberty  3.381 mW + 1.600 =  4.981 mW (at least 1.5) ok
   macro least active trace macro u_trace_store.u_bank1_slice1.u_ram: Liberty 0.930 mW, counted 2.530 mW
   macro workload run test=workload, mode func, corner TT, 22263.6 to 23329.8 ns of the run's 119535 ns (from_ns = 22263.6, to_ns = 23329.8)
   macro power.macro_mw 1.600 mW is 0.030 mW more than that macro needs (1.570 mW)
   macro IR figure is pessimistic for the rule macros: they count 4.975 to 4.986 mW against the stated 1.5 mW, 3.475 to 3.486 mW over each and 13.924 mW over in all 4
   macro the 20 macros count 62.077 mW in IR against 46.0 mW stated
   pass: every macro counts at least its stated power

   FIGURE power_mw 69.127
   FIGURE internal_power_mw 31.200
   FIGURE switching_power_mw 3.138
   FIGURE leakage_power_mw 2.790
   FIGURE clock_power_mw 3.354
   FIGURE sequential_power_mw 1.599
   FIGURE combinational_power_mw 2.098
   FIGURE macro_power_mw 62.077
   FIGURE pad_power_mw 0.000
   FIGURE workload_ns 1066.200
   FIGURE workload_energy_nj 73.703
   added power.macro_mw 1.600 mW to each of 20 fakeram_256x64, 32.000 mW
   FIGURE liberty_power_mw 37.127
   pass: workload power from Liberty alone 37.127 mW (at most 40 mW), IR basis power_mw 69.127 mW

Both exited 0. The macro check also passed on two more good copies: with no window in the configuration or the run it printed ``the whole run, 0 to 119535 ns``, and with ``from_ns = "traffic_start_ns"`` it printed the noted times followed by ``(from_ns = 'traffic_start_ns', to_ns = 23329.8)``. The two ``run_check`` lines of scripts/own_checks.sh were run with its ``run_check`` function on the fixture and printed ``PASS  macro_power`` and ``PASS  liberty_power``.

Bad inputs
----------

Every case exited 1.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Lines printed
   * - ``short``
     - ``power.macro_mw`` 1.5 mW
     - ``macro u_trace_store.u_bank1_slice1.u_ram trace Liberty 0.930 mW + 1.500 = 2.430 mW (at least 2.5) SHORT``, the same for the other eleven macros of banks 1 to 3, ``macro power.macro_mw 1.500 mW is 0.070 mW less than that macro needs (1.570 mW)``, ``FAIL: 12 macro power checks failed``
   * - ``no_window_note``
     - window note removed from the power check
     - ``FAIL: workload window: the configuration sets {'from_ns': 22263.6, 'to_ns': 23329.8} but the power check in .../report.json notes no window``
   * - ``window_not_set``
     - ``from_ns`` and ``to_ns`` removed from the configuration
     - ``FAIL: workload window: the power check in .../report.json notes a window (activity is counted from 22263.6 to 23329.8 ns of the run's 119535) but the configuration sets none``
   * - ``no_workload_ns``
     - figure ``workload_ns`` removed
     - ``FAIL: workload window: .../report.json has no power check with a workload_ns figure (KeyError('workload_ns'))``
   * - ``no_report``
     - report.json removed
     - ``FAIL: workload window: no .../report.json``
   * - ``rule_row_lost``
     - row of ``u_rule_lane2.u_rule_table.u_ram`` removed
     - ``FAIL: found 3 rule macros in .../power/instances.tsv, expected 4``
   * - ``unparsed_row``
     - ``total_w`` of ``u_bank3_slice2.u_ram`` set to ``-``
     - ``FAIL: unparsed power '-' for u_trace_store.u_bank3_slice2.u_ram``
   * - ``limit_30``
     - good fixture, ``LIBERTY_POWER_LIMIT_MW=30``
     - ``FAIL: workload power from Liberty alone is 37.127 mW, over 30 mW``
   * - ``limit_word``
     - good fixture, ``LIBERTY_POWER_LIMIT_MW=forty``
     - ``FAIL: LIBERTY_POWER_LIMIT_MW is 'forty', not a power in mW``
   * - ``power_raised``
     - ``power_mw`` raised by 10 mW
     - ``FAIL: power_mw less the added macro power is 47.127 mW, but internal, switching and leakage add up to 37.127 mW, so .../power_raised.toml does not match the run``, ``FAIL: workload power from Liberty alone is 47.127 mW, over 40 mW``
   * - ``over_limit``
     - ``power_mw`` and ``internal_power_mw`` raised by 10 mW
     - ``FAIL: workload power from Liberty alone is 47.127 mW, over 40 mW``
   * - ``no_power_mw``
     - figure ``power_mw`` removed
     - ``FAIL: no power_mw in .../report.json``
   * - ``power_text``
     - ``power_mw`` given as the text ``69.1 mW``
     - ``FAIL: unparsed power_mw in .../report.json: '69.1 mW'``
   * - ``no_leakage``
     - figure ``leakage_power_mw`` removed
     - ``FAIL: no leakage_power_mw in .../report.json``
   * - ``other_macro_mw``
     - configuration with ``power.macro_mw`` 2.0 mW, run made with 1.6 mW
     - ``FAIL: power_mw less the added macro power is 29.127 mW, but internal, switching and leakage add up to 37.127 mW, so .../other_macro_mw.toml does not match the run``
   * - ``macro_mw_text``
     - ``power.macro_mw`` given as the text ``"1.6"``
     - ``FAIL: power.macro_mw.fakeram_256x64 is '1.6', not a power in mW``
   * - ``no_table``
     - power/instances.tsv removed
     - ``FAIL: no .../power/instances.tsv``

The first seven cases ran scripts/check_macro_power.py and the others scripts/liberty_power.py. In the window cases the macro check still printed every instance and the IR basis, with ``macro workload window unknown``, and failed on the window alone (``FAIL: 1 macro power checks failed``).

Not checked
-----------

* Neither script has read a sign-off run of revision C or of any other level, only the fixture. The shape was taken from signoff 1.6d's power check. The window note and the ``total`` item are read by their wording, so a sign-off release that words them differently fails the macro check until the patterns follow it.
* scripts/own_checks.sh was not run as a whole, because no final database of revision C exists. Its two power lines were run alone, as above.
* ``power.macro_mw`` is not yet set in signoff/ptu.toml, signoff/ptu_eco.toml or signoff/ptu_meco.toml, and none of them sets a workload window. Until a value is set, both scripts read no added power, and the macro check fails wherever a trace macro's Liberty power is below 2.5 mW.
