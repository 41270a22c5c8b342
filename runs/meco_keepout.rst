Keep-out rule of the metal-only route
=====================================

After each route of the metal-only revision, the read-back check (meco/finish.tcl) runs ``check_drc`` in a box around every rerouted net. A violation that involves a rerouted net becomes a keep-out for the next route, grown by 0.06 um. Its held signal net joins the route instead in two cases:

* the keep-out would cover a pin of a rerouted net;
* the violation comes back inside a keep-out of an earlier attempt, and that keep-out is dropped.

The second rule came in during release 2.0 (Release 2.0, Metal-only route) and had only been seen working on that layout, where ``net11204`` joined the route. The same record notes that the printed count of new keep-outs counted a marker once for every rerouted net whose check box held it. The first route of that release printed 11 new keep-outs for 5 places in the file.

Change
------

The decision for one marker and the writing of the keep-out file moved out of finish.tcl into meco/keep_outs.tcl, which finish.tcl sources:

* ``resolve_marker`` grows the marker, tests it against the rerouted pins and the earlier keep-outs, and either adds its held nets to the route or adds a keep-out;
* ``write_keep_outs`` writes the kept and new keep-outs and prints the count line;
* ``overlaps_pin`` and ``overlaps_keep_out`` moved unchanged.

The procs work on the globals of finish.tcl as before. The choice of held nets (none when a source is special or not a signal net) and the parsing of the ``check_drc`` report stay in finish.tcl. The count line now counts distinct keep-out lines, which is what the file holds.

Test
----

tests/cases/meco_keepout.tcl sets up the globals as finish.tcl would have read them (one rerouted pin, an M2 and an M3 keep-out of an earlier attempt, 1000 database units a micron) and sends four markers through the procs, one of them twice:

.. list-table::
   :header-rows: 1

   * - Marker (um)
     - Held net
     - Expected
   * - M2 (60.050 40.020) (60.070 40.040), inside the M2 keep-out
     - ``net11204``
     - joins the route, M2 keep-out dropped
   * - M3 (75.000 45.000) (75.032 45.018), found twice
     - ``_05511_``
     - one keep-out, ``M3 74940 44940 75092 45078``
   * - M2 (70.130 50.020) (70.150 50.040), 0.012 um from the rerouted pin
     - ``_01242_``
     - joins the route
   * - M4 (80.020 40.020) (80.040 40.040), over the M3 keep-out
     - ``net9000``
     - keep-out on M4, M3 keep-out kept

The test compares the printed lines, the keep-out file and the nets added to the route with the expected ones. tests/cases/meco_keepout.sh runs it on meco/keep_outs.tcl and on two copies made with sed, each only after the line to change was found exactly once:

* ``no_repeat_rule``: ``set repeated [overlaps_keep_out $layer $box]`` becomes ``set repeated 0``;
* ``count_per_marker``: the count line prints ``[llength $keep_outs]`` again, as before the change.

A bad copy passes only when the test exits 1 and reports its expected line as missing. ``make meco-keepout-check`` runs the script. It needs openroad alone and took 0.8 s, so it is fast enough for CI.

.. code-block:: text

   good: PASS
     meco check: net11204 joins the route, since the violation came back inside a keep-out
     meco check: _01242_ joins the route, since a keep-out there would cover a rerouted net's pin
     meco check: 2 new keep-outs, 1 dropped
     meco keep-out check: PASS
   no_repeat_rule: failed as expected
     meco check: _01242_ joins the route, since a keep-out there would cover a rerouted net's pin
     meco check: 3 new keep-outs, 0 dropped
     FAIL: line not printed: meco check: net11204 joins the route, since the violation came back inside a keep-out
     FAIL: line not printed: meco check: 2 new keep-outs, 1 dropped
     FAIL: unexpected line: meco check: 3 new keep-outs, 0 dropped
     FAIL: keep-out file holds {M2 59990 39960 60130 40100, M2 60000 40000 60100 40080, M3 74940 44940 75092 45078, M3 80000 40000 80090 40090, M4 79960 39960 80100 40100}, expected {M3 74940 44940 75092 45078, M3 80000 40000 80090 40090, M4 79960 39960 80100 40100}
     FAIL: nets added to the route {_01242_}, expected {_01242_ net11204}
     FAIL: nets to route again {_01242_}, expected {_01242_ net11204}
     meco keep-out check: 6 failures
   count_per_marker: failed as expected
     meco check: net11204 joins the route, since the violation came back inside a keep-out
     meco check: _01242_ joins the route, since a keep-out there would cover a rerouted net's pin
     meco check: 3 new keep-outs, 1 dropped
     FAIL: line not printed: meco check: 2 new keep-outs, 1 dropped
     FAIL: unexpected line: meco check: 3 new keep-outs, 1 dropped
     meco keep-out check: 2 failures

The script also failed, and exited 1, with openroad replaced by a missing path (all three runs reported as failed) and on a copy of the procs without the count line (``FAIL: count_per_marker: the line to change appears 0 times in meco/keep_outs.tcl, expected once``).

Same results on a layout
------------------------

To show that finish.tcl acts as before on a real layout, the committed finish.tcl before the change and the new one ran on a tiny routed ASAP7 layout (seven cells, routed by ``detailed_route``), with one M3 short added between held net ``b`` and rerouted net ``n3``. Rerouted nets ``n3`` and ``n4`` both hold the marker in their check boxes. The second check starts from the keep-out file of the first. The layout and the scripts of this comparison were made in the build folder and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - First, no earlier keep-outs
     - marker found twice, ``2 new keep-outs, 0 dropped``, file ``M3 3792 4131 3930 4369``, exit 3
     - same marker lines and file, ``1 new keep-outs, 0 dropped``, exit 3
   * - Second, keep-out of the first
     - ``b joins the route, since the violation came back inside a keep-out`` (twice), ``0 new keep-outs, 1 dropped``, ``b`` added, ``n3`` and ``b`` to route again, exit 3
     - same
   * - Layout without the short
     - ``0 violations that involve them``, database written, exit 0
     - same

Not checked
-----------

* The change was not run through ``make meco-final``, since no metal-only layout exists on this machine, nor on the release layout.
* The test does not cover the choice of held nets or the parsing of the ``check_drc`` report. Only the tiny layout runs those.
* The marker line, the join line and the count of violations still print a marker once for each check box that holds it (twice on the tiny layout).
