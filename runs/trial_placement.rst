Trial placement
===============

The first placement of the full design (depth 16, 57,244 synthesized cells) ended with WNS -243 ps in func at the slow corner. The worst path ran from ``u_rule_lane0.check_line[26]`` to ``u_grant_window.conflict[0]``, with 290 ps of fanout buffering off ``check_line`` ahead of the window's 40-bit compares. The stock flow repairs timing only after the clock tree, so nothing had sized those paths.

Two fixes followed:

* The rule lanes now send each record's line to the window one cycle early (``lookup_line``), and the window registers its six port-to-port line matches at n+3. The update still happens in one stage at n+4.
* ``flow/post_detail_place.tcl`` runs timing repair after detailed placement, then ``global_connect``. The connect was needed because 15,712 supply pins of repair buffers were left unconnected, which the stage check caught.

With the window depth set to 8 (see window_depth.rst), run ``place-d8`` gave:

::

    placed cells: 54679, SLVT 6.2%
    placed timing, func: WNS -6.5 ps, TNS -533.7 ps
    checks after place: clean

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-d16-norepair``
     - ``place-d8``
   * - WNS (ps)
     - -243
     - -6.5
   * - Placed cells
     -
     - 54,679
   * - Utilization
     - 54% at floorplan
     - 54% at floorplan, 57.2% placed
   * - Run time, 8 threads, from an empty build folder
     - 19 min 18 s
     - 12 min 01 s

The worst remaining paths of ``place-d8``:

* ``scan_en`` to the SE pins of about 9,000 scan flops, -6.5 ps: a 417 ps port budget into a net that repair buffers by fanout.
* ``u_timebase.stamp[4]`` to ``u_encoder3.time_group_zeros[2]``, -5.6 ps: 24 cells, the 48-bit time difference and its group-zero detect in one stage. An intermediate RTL version missed by 49.6 ps on this path, so it is the first candidate for an RTL change (one ``stamp`` copy per encoder, or the detect a stage later).
* Two packer paths into the lane data and slot registers, -5.2 ps and -5.1 ps.
* The rule macro output to ``u_regs.response_read_data``, -4.4 ps, behind the macro's 218 ps clock-to-output with its 10% derate.

Not judged here: hold (the fast corner showed -11.1 ps from ``u_regs.rule_staging`` to the rule macro inputs before any hold repair), congestion (routability-driven placement is off, and no global route has run), and the power grid's drop, which is an estimate.
