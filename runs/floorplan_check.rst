Floorplan check of base revision B
==================================

Base revision B adds two things to the placed design that only a query of the database can confirm: the revision ID cells (a TIEHI and a TIELO beside each of the eight revision flops) and the spare grid, which must leave no logic cell more than 25 um from a spare gate. scripts/check_floorplan.tcl, which ``make check-floorplan`` runs in CI on the placed database and scripts/own_checks.sh runs on each level's final database, now holds the layout to these rules:

* Sixteen revision ties are present and dont_touch. The two ties of each bit stand in one row, abutting or at most one site apart. Each flop's D is on the tie of its bit for the level's revision, and that tie drives nothing else. The other tie's output is open. The revision is given in ``PTU_REVISION`` (0x01 by default). scripts/own_checks.sh gives 0x01, 0x02 and 0x03 for ``ptu``, ``ptu_eco`` and ``ptu_meco``. Each pair's distance to its flop is printed.
* Every placed logic cell (a standard cell of class CORE that is not a tie, tap, filler, decap or free spare) lies within 25 um of a free spare gate of the bank or the grid, measured between cell centres (Manhattan). Tie cells do not count as spares. The free spares are binned on a 10 um grid, and each cell's search grows ring by ring until no spare outside the rings can be nearer. A brute-force search over every 15th cell gave the same distances (3,666 cells, no difference), and so did one on the release 1.3 placement, where distances reach 110 um. The worst cell is printed with its distance and nearest spare.
* No spare tie net of the bank has more than 16 inputs, and none of the grid more than 11, the number that the grid's cluster gives each of its two ties. The tie with the most in each set is printed.
* Each revision pair lies within 5 um (centre to centre, Manhattan) of its flop. The pair is fixed after detailed placement, and the flop can still move in later legalization, so the bound matters on the final databases.
* The grid's clusters follow the bank's rules: no flop, LVT, dont_touch, inputs on a tie of the same cluster, outputs open. Every cluster has the same ten gates and two ties. A bank gate's inputs must now be on a tie of its own port band, where before any bank tie passed. A spare of either set named in ``PTU_SPARES_TAKEN`` is held to the plan's nets instead. Taken spares count as logic cells for the reach, not as spares.

Run ``revb-check`` placed the design with ``make place FLOW_BUILD=$BUILD FLOW_THREADS=2`` at commit 2c0c14d, in a build folder of its own outside the checkout. The grid came out at 41 clusters, 14 of them down the pin channels and 3 on the line a quarter pitch in from the east edge, with 410 gates and 82 TIELO, and the placement's own checks were clean (WNS -19.7 ps at SS with estimated parasitics). Every check below ran on one thread, and the databases were only read or copied.

Result on the placed database
-----------------------------

``make check-floorplan FLOW_BUILD=$BUILD FLOW_THREADS=2`` took 7.5 s, of which 2.1 s was the reach search:

.. code-block:: text

   pass: spare bank: 680 gates of 17 types and 120 tie cells, 170 a port band, inside the rule-lane region, dont_touch, inputs tied but on the 0 spares taken as planned
   pass: spare grid: 41 clusters, 410 gates of 10 types and 82 tie cells, LVT, dont_touch, no flop, inputs tied to their own cluster but on the 0 spares taken as planned
   pass: bank spare tie nets: at most 16 inputs each, the most 16 on spare_tie_port1_10
   pass: grid spare tie nets: at most 11 inputs each, the most 11 on spare_tie_grid0_0
   pass: spare reach: 54997 logic cells within 25.0 um of a free spare gate, the worst 23.27 um from spare_grid27_9, at u_packer.force_whole\[1\]$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L, x 78.46 y 52.11 um)
   revision bit 0: value 1, D on u_tie_high, ties 0.000 um apart at y 43.740 um, pair 0.84 um from its flop
   revision bit 1: value 0, D on u_tie_low, ties 0.000 um apart at y 40.770 um, pair 1.11 um from its flop
   revision bit 2: value 0, D on u_tie_low, ties 0.000 um apart at y 44.820 um, pair 0.84 um from its flop
   revision bit 3: value 0, D on u_tie_low, ties 0.000 um apart at y 38.880 um, pair 0.94 um from its flop
   revision bit 4: value 0, D on u_tie_low, ties 0.000 um apart at y 44.280 um, pair 1.38 um from its flop
   revision bit 5: value 0, D on u_tie_low, ties 0.000 um apart at y 38.070 um, pair 1.00 um from its flop
   revision bit 6: value 0, D on u_tie_low, ties 0.000 um apart at y 39.150 um, pair 1.11 um from its flop
   revision bit 7: value 0, D on u_tie_low, ties 0.000 um apart at y 38.340 um, pair 1.11 um from its flop
   pass: revision 0x01: 16 ties dont_touch, each pair side by side, each flop's D on the tie of its bit, the other tie open
   check_floorplan: clean

Every pair abuts, and the pair distance is from the pair's centre to the flop's centre. The lines above are from the version of the check with separate tie limits for the bank (16) and the grid (11) and the 5 um pair bound, run on the placement of run ``place-b2`` (commit 3dc0c9b, four threads), which has the same grid; the ``fanout`` and ``flop_far`` cases were made from that placement. The earlier version, with one tie limit of 16, printed the same figures on ``revb-check``'s placement. A first placement at commit 3552851, before the east-edge line, had 38 clusters and its worst cell 23.30 um from a spare. The check also passed on a copy of the global-route database of another build of that 38-cluster grid, after clock tree, hold repair and global routing had added cells: 59,468 logic cells, the worst 23.25 um from a spare. The same check on the placed database of release 1.3, which has the bank alone, shows what the grid gained:

.. list-table::
   :header-rows: 1

   * - Placed database
     - Logic cells
     - Beyond 25 um of a spare
     - Worst cell
   * - release 1.3 (bank only)
     - 55,112
     - 31,997
     - 109.89 um, ``scan_out_buffer_7`` at the south-east corner
   * - ``revb-check`` (bank and grid)
     - 54,997
     - 0
     - 23.27 um, ``u_packer.force_whole[1]``

scripts/unloaded_drivers.tcl on the same database passed with 1,103 drivers without load: 680 bank outputs, 410 grid outputs, 8 unused revision ties (``g_bit[0].u_tie_low`` and the TIEHI of bits 1 to 7), the 4 unread address ports and 1 placement buffer cut off by the scan stitch (``place12596``).

Bad copies
----------

Each new rule was seen to fail on a copy of the placed database with one kind of fault. tests/cases/floorplan_revision_spares.tcl makes the copies. It is not run by make or CI, and serves only to make these copies. The fault is named by ``PTU_BAD_CASE``, for example:

.. code-block:: text

   PTU_ODB=$BUILD/ptu_placed.odb PTU_BAD_ODB=bad/channel.odb PTU_BAD_CASE=channel \
       openroad -no_splash -exit -threads 1 tests/cases/floorplan_revision_spares.tcl
   PTU_ODB=bad/channel.odb PTU_FLOW_CONFIG=flow/config.mk openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Lines printed
   * - ``channel``
     - grid cluster 3 (x 84.96, y 164.51 um), the one nearest the middle of the channel between trace slices 0 and 1, removed with its ties and tie nets
     - ``FAIL: 179 of 54997 logic cells are more than 25.0 um from a free spare gate, the worst 31.10 um from spare_grid4_0, at _48035_ (INVx2_ASAP7_75t_SL, x 77.11 y 164.97 um)``
   * - ``pair``
     - bit 3's TIELO moved 1 um east in its row, bit 5's TIEHI one row up
     - ``FAIL: revision ties of bit 3 are 1.000 um apart in their row, more than one site`` and ``FAIL: revision ties of bit 5 are in different rows (y 38.340 and 38.070 um)``
   * - ``wrong_tie``
     - bit 2's D moved from its TIELO to its TIEHI
     - ``FAIL: revision flop u_regs.u_revision_id.revision\[2\]$_DFF_P_ has D on u_regs.u_revision_id.g_bit\[2\].u_tie_high, expected u_tie_low of bit 2 for revision 0x01`` and ``FAIL: unused revision tie u_regs.u_revision_id.g_bit\[2\].u_tie_high has 1 loads, expected an open output``
   * - ``both_open``
     - bit 4's D moved to the tie net of bit 5
     - ``FAIL: revision flop ...revision\[4\]$_DFF_P_ has D on u_regs.u_revision_id.g_bit\[5\].u_tie_low, expected u_tie_low of bit 4 for revision 0x01`` and ``FAIL: revision tie u_regs.u_revision_id.g_bit\[5\].u_tie_low has 2 loads, expected its flop's D alone``
   * - ``fanout``
     - one input moved from the second tie of grid cluster 0 to the first
     - ``FAIL: spare tie spare_tie_grid0_0 drives 12 inputs, limit 11``
   * - ``flop_far``
     - bit 6's flop moved 6 um west
     - ``FAIL: revision pair of bit 6 is 7.11 um from its flop, limit 5.0 um``
   * - ``spare_rules``
     - in grid cluster 3 a gate without dont_touch, an output on a net, an input on a tie of cluster 4, an RVT gate and an added flop; in the bank an input of band 0 on a tie of band 1
     - 11 failures, among them ``FAIL: spare spare_grid3_0 is not dont_touch``, ``FAIL: spare output spare_grid3_1/Y is on net bad_spare_output``, ``FAIL: spare input spare_grid3_2/A is not on a tie cell of grid cluster 3``, ``FAIL: spare spare_grid3_3 is a NOR2x2_ASAP7_75t_R, not LVT``, ``FAIL: spare spare_grid3_99 is a DFFHQNx1_ASAP7_75t_L``, ``FAIL: grid cluster 3 has 11 gates and 2 tie cells, expected 10 and 2``, ``FAIL: spare input spare_port0_0/A is not on a tie cell of port band 0`` and, since that tie already had 16, ``FAIL: spare tie spare_tie_port1_0 drives 17 inputs, limit 16``
   * - ``taken``
     - ``spare_grid5_2`` taken: its output on a new net, its input A off its tie
     - with the plan that names those nets ``check_floorplan: clean`` and ``... on the 1 spares taken as planned``; with a plan naming another net for A ``FAIL: taken spare pin spare_grid5_2/A is not on net other_net``; without a plan ``FAIL: spare input spare_grid5_2/A is not on a tie cell of grid cluster 5`` and ``FAIL: spare output spare_grid5_2/Y is on net taken_output``

The real database with ``PTU_REVISION=0x02`` failed on bits 0 and 1 and nowhere else (``FAIL: revision flop ...revision\[0\]$_DFF_P_ has D on ...g_bit\[0\].u_tie_high, expected u_tie_low of bit 0 for revision 0x02``, the same for bit 1 with the TIELO, and each bit's unused tie loaded), and ``PTU_REVISION=0x1g`` gave ``FAIL: PTU_REVISION is 0x1g, not a revision value from 0x00 to 0xff``.

scripts/unloaded_drivers.tcl on the ``both_open`` copy failed:

.. code-block:: text

   FAIL: both revision ties of bit 4 have open outputs
   unused revision ties, one a bit                      7  u_regs.u_revision_id.g_bit\[0\].u_tie_low/L ...
   in no known class                                    2  u_regs.u_revision_id.g_bit\[4\].u_tie_high/H u_regs.u_revision_id.g_bit\[4\].u_tie_low/L
   FAIL: 2 of 1104 drivers without load are in no known class: {u_regs.u_revision_id.g_bit\[4\].u_tie_high/H} {u_regs.u_revision_id.g_bit\[4\].u_tie_low/L}

The bank's taken-pin rule was also run on the final database of ``ptu_meco`` from release 1.3 with its plan (``pass: spare bank: ... on the 5 spares taken as planned``), and with the plan's output net of ``spare_port0_131`` changed (``FAIL: taken spare pin spare_port0_131/Y is not on net meco_net_9``). That database has no grid and no revision cells, so the check failed on those rules as expected.

Not checked
-----------

No final database of base revision B existed, so the check has not run through scripts/own_checks.sh on any level, and neither the 0x02 and 0x03 values that it now gives for ``ptu_eco`` and ``ptu_meco`` nor the reach after the clock tree, repair and the revisions' added cells have been seen on a real layout. The bank's region and dont_touch rules and its loose-input rule were seen failing when they were written (Design review, finding C9) and were not tried again. A tie that is not a tie cell and a taken spare missing from the layout have never been tried.
