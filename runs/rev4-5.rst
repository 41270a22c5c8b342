Revision 4 layout: run rev4-5
=============================

Run ``rev4-4`` (rev4-2.rst) met setup, hold, signal slew and clock insertion and skew, and missed two targets: sign-off's clock pin slew at TT, 69.56 ps against 60 ps on 9 register clock pins of one leaf, and the floorplan check's utilization, 64.4% against 64.0%. This record gives the work on both, its trials and run ``rev4-5``.

The clock leaf of run rev4-4
----------------------------

Synthesis, floorplan and placement of commit a479fbe (the content of 81e944b in every file that those stages read) were built again from an empty build folder at 12 threads, and the tree stage of that commit on them (build ``A``). Each stage gave the figures of ``rev4-4`` again (4,695 buffers in global placement, 1,987 hold buffers at the tree), so this tree is run ``rev4-4``'s.

The worst pin's leaf, ``u_encoder0.u_difference_gate.u_icg_copy_12``, is an ICGx5 at (19.6, 44.4) um that drives 19 flops in two groups: 11 around x = 15 um and 8 (``time_delta[0..3]``, ``last_stamp[0..3]``) around x = 43 um, 24 um from the gate. The half perimeter, 44 um, is within the tree's 45 um span for a leaf, so the tree builder kept it whole.

What each estimate reads at the far pins, against sign-off's routed 69.56 ps at TT:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Corner
     - Slew at ``u_encoder0.time_delta[0]`` CLK
   * - placement estimate (flow/layer_rc.tcl), 11.7 fF of wire on the leaf
     - SS / TT
     - 63.2 ps / 46.6 ps
   * - the same, with the leaf's wire taken as 20 fF (``set_load``)
     - SS
     - 73.7 ps
   * - global routing estimate of the same tree (its ``5_1_grt.odb``)
     - TT
     - 69.8 ps

The placement estimate prices the leaf's wire at about half of what the router laid, while the global routing estimate comes within 0.3 ps of sign-off. Changing the clock wire resistance of the placement estimate (24.5 to 70 ohm/um) moved no leaf's slew by more than 0.1 ps: the leaves' slews follow their load capacitance, not their resistance.

The placement estimate also reads the inputs of the tree's branch and region buffers at 60 to 110 ps at TT, and the global routing estimate up to 106 ps (``clkbranch_1_0/A``). Sign-off judges the clock pins of registers and macros (11,059 pins), not the inputs of the tree's buffers, and read none of those pins over the limit in ``rev4-4``.

Changes
-------

Commit e5e7da0:

* flow/post_cts.tcl, LEAF SLEW, last in the tree stage's session: each leaf net's wire is taken as one lumped load of twice its placement estimate, and a leaf whose worst sink then reads over 70 ps at SS is stepped up its ladder (ICGx3, ICGx4, ICGx5, ICGx8DC; BUFx4, BUFx5, BUFx6f, BUFx12f), or split in two at the top of it. 70 ps at SS is 57 ps at TT by copy_12's ratio between the corners. ``set_load`` replaces a net's estimated wire and cannot be taken back in OpenSTA, so the step runs after the setup repair, and no later step of the session times with those loads.
* flow/checks.mk: after the fast corner's check of each stage from global routing on, scripts/check_clock_tree.tcl reads the stage's database at TT (``CLOCK_CORNER=typ``) on the stage's own parasitics and fails any register or macro clock pin over 60 ps (``CLOCK_SLEW_KINDS``). It does not run after the tree, for the reasons above. A failed layout check is now listed under its log name; before, the fast corner's call cleared a failure of the slow corner's call in the same stage.
* scripts/own_checks.sh lists the typical-corner logs of each stage in its layout stage check.

The check is seen to fail on a bad input: on the global routes of ``rev4-4``'s tree (build ``A``, flow/checks.mk's call made by hand with ``FLOW_STAGE=grt``) it reads::

    parasitics: estimated from global routing
    FAIL: clock slew 68.9 ps at u_encoder0.last_stamp\[3\]$_DFF_P_/CLK is over 60 ps
    FAIL: clock slew 69.8 ps at u_encoder0.time_delta\[0\]$_DFF_P_/CLK is over 60 ps
    ...
    clock slew: 8 of 12056 pins of the tree over the limit (typ corner, limit 60 on sink, macro_pin)
    clock slew worst buffer      106.0 ps at clkbranch_1_0/A (typ corner, limit none)
    clock slew worst sink         69.8 ps at u_encoder0.time_delta\[0\]$_DFF_P_/CLK (typ corner, limit 60)
    Error: check_clock_tree.tcl, 251 clock tree: 8 check(s) failed

Sign-off read 9 pins over the limit there after routing; the check reads 8 before it.

Trials on utilization
---------------------

Each on the databases of build ``A`` (``rev4-4``'s placement and tree), in sessions of their own with 4 threads; none is in the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - What
     - Result
   * - ``rev4-t4``
     - ``repair_timing -recover_power 100`` on the placed database, and on the tree stage's
     - 11.3 um2 less on the placed database. On the tree stage's database 60.3 um2 less (10,867.9 to 10,807.6 um2 of standard cells), with the worst setup (-59.7 ps) and hold of the session unchanged. Not put into this layout: the tree stage of ``rev4-5`` had run, 60 um2 is less than the 150 um2 over the limit, and a repeat of the tree and global routing would not have left time for the layout and sign-off
   * - ``rev4-t5``
     - each logic cell with a smaller cell of the same function and threshold voltage tried smallest first, kept where its output keeps 25 ps of setup slack and its net 220 ps of slew, on the placed database
     - 365 of 421 cells tried, 11.4 um2 less: at ideal clocks few outputs have 40 ps of slack to give
   * - ``rev4-t6``
     - the same on the tree stage's database, without a check of the block's worst slack
     - 2,820 of 2,956 cells, 127.0 um2 less, but worst setup went from -59.7 to -565.6 ps and hold to -74.0 ps: cells that drive clock pins were not left out, and the slack of one output pin does not bound the paths through its driver
   * - ``rev4-t7``
     - the same as a step of the repair stage (written for repair.tcl and hold_eco.tcl), tried on the tree stage's database with the block's worst setup and hold held at each trial
     - 0 of 4,559 cells kept in 51 minutes, and the worst setup read -865.9 ps after every trial had been taken back: on the placement estimate a swapped cell's nets lose their parasitics until they are estimated again, so the session's timing no longer stood for the layout. Not put into the flow: the step is not shown to work, and at 51 minutes it would have added most of an hour to the repair stage

Run rev4-5
----------

Synthesis, floorplan and placement come from build ``A`` above (commit a479fbe, an empty build folder, 12 threads), whose files read by those stages equal commit e5e7da0's; the build folder was copied and the later stages were made in it by ``make`` from clean checkouts: the tree stage and global and detailed routing at e5e7da0, the route stage's checks at 1fb7cb1 (the clock check's list of pins over the limit and the repair stage's clock leaf step in hold_eco.tcl), and from the repair stage on by ``make signoff SIGNOFF_ARGS=--record`` in the same checkout, laid at 1fb7cb1 when the call began and moved during the repair stage to 3acc26d, whose changes are the pending list and the plan. Each stage ran again wherever the content of its inputs had changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (flow's own timing, func mode)
   * - placement
     - as ``rev4-4``: 6,261 ABC buffers removed, 4,695, 728 and 109 buffers inserted by the placement's repairs; setup -56.1 ps
   * - clock tree
     - LEAF SLEW steps 141 leaves (91 ICGx5 to ICGx8DC, 32 ICGx3 to ICGx4, 11 ICGx4 to ICGx5, 6 BUFx5 to BUFx6f, 1 BUFx6f to BUFx12f), none split; 2,080 hold buffers (HB1xp67) on 893 endpoints; setup -39.6 ps, hold +28.6 ps at SS and +9.3 ps at FF; 24,954 um2 with the macros (``rev4-4``: 24,913)
   * - global route
     - overflow 0; setup -10.1 ps, hold +12.8 ps at SS and +2.1 ps at FF; clock pins at TT: **8 over 60 ps**, 61.5 to 64.4 ps, the far group of ``u_encoder0.u_difference_gate.u_icg_copy_12`` (now ICGx8DC)
   * - detailed route
     - 0 violations; setup -41.7 ps (TNS -2.8 ns), hold +20.5 ps at SS and +1.6 ps at FF; clock pins at TT on the extraction: none over 60 ps, 57.4 ps at worst (``u_encoder0.time_delta[0]``), so the repair stage's list is empty
   * - repair (not finished)
     - 861 cells to SLVT on the routed extraction: setup -41.7 to +5.5 ps, hold +11.6 ps at SS; hold lists of 130 endpoints at FF (-1.5 ps at worst) and SS, 131 hold buffers, 16 slew buffers on 4 nets, no clock pin to move, 0 cells to a larger drive; a whole route of 75,074 nets (0 violations); on its extraction setup -7.0 ps, then 45 cells to SLVT: setup +5.5 ps, hold +27.7 ps at SS. The lists of hold below 5 ps at FF and SS after the whole route, their swaps to RVT and the final stage had not run when this record was made

The run has no final layout, so none of sign-off's figures, the own checks or the layout picture exist for it.

Where it stands
---------------

* Clock pin slew at TT: on run ``rev4-5``'s routed extraction the flow's check reads 57.4 ps at worst and no register or macro clock pin over 60 ps, where the same leaf read 69.56 ps at sign-off in ``rev4-4``. The repair stage's whole route laid every net again; the checks after the repair and final stages, which read the result at TT, had not run. Sign-off has not judged it, so the rows stay in the pending list.
* The global routing estimate was pessimistic for that leaf in this run (64.4 ps against 57.4 ps after routing), so the stage check after global routing fails while the routed layout passes. That failure is listed (``own_layout_stages``).
* Utilization: 24,958 um2 (64.5%) after detailed routing, about 40 um2 more than ``rev4-4`` at the same stage, for the larger leaf cells. The next step that the trials point to is ``repair_timing -recover_power`` in the tree stage (60 um2 at unchanged slack), which with the placement's buffers still leaves about 90 um2 to find.

Not run: the final stage, sign-off, the own checks, the release run and the views of revision 4.
