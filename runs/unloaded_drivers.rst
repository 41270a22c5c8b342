Drivers without load on the release 1.1 layouts
===============================================

The views check of run ``release-1.1`` lists drivers whose net has no load and fails none of them. At each corner of both levels it read:

.. code-block:: text

   ptu_slow.spef: every loaded net annotated, 686 drivers without load: axi_araddr[0] axi_araddr[1] axi_awaddr[0] axi_awaddr[1] place12467/Y place12481/Y

Only those six were named, and the release record left the other 680 unexamined. scripts/unloaded_drivers.tcl now sorts every such driver of a final database into a class and fails on one that fits none. It ran on one thread on the two final databases of ``release-1.1``, which were only read:

.. code-block:: text

   spare gate outputs (spare_port*)                   680  spare_port0_0/Y spare_port0_1/Y spare_port0_2/Y spare_port0_3/Y ...
   spare tie outputs (spare_tie_port*)                  0
   unread address ports                                 4  axi_araddr[0] axi_araddr[1] axi_awaddr[0] axi_awaddr[1]
   placement buffers cut off by the scan stitch         2  place12467/Y place12481/Y
   in no known class                                    0
   pass: 686 drivers without load, each in a known class

``ptu_eco`` gave the same lines. Each run took 7 s.

.. list-table::
   :header-rows: 1

   * - Drivers without load, ``release-1.1``
     - Views check
     - unloaded_drivers.tcl
   * - named
     - 6 of 686
     - 686 of 686, at both levels
   * - without a known cause
     - 680
     - 0

Run stitch-1
------------

The two placement buffers already drive nothing in 3_3_place_gp.odb, the first database written after global placement, and the scan stitch runs inside that step. In that database each sits beside its flop (``place12467`` less than 1 um from ``u_packer.lane3_data[29]``), on the flop's QN net, while a BUFx3 about 65 um to the south (``place12468``) serves the flop's functional loads about 150 um away. Run ``stitch-1`` repeated the step to see the netlist before the stitch: the ORFS global placement step (``do-3_3_place_gp``) on two threads in a separate work folder, from ``release-1.1``'s 2_floorplan.odb, with the hook after global placement replaced by a listing that stops before the stitch. It took 4.5 minutes. Its resizer inserted as many buffers as the release run's own step (the same two lines stand in that step's log), and the two buffers came out under the same names:

.. code-block:: text

   [INFO RSZ-0038] Inserted 3626 buffers in 790 nets.
   [INFO RSZ-0038] Inserted 623 buffers in 304 nets.
   prestitch: place12467 output net12466: {u_packer.lane3_data\[29\]$_DFF_P_/SI} place12467/Y
   prestitch: place12481 output net12480: {u_packer.lane3_data\[21\]$_DFF_P_/SI} place12481/Y
   prestitch: 2 place buffers drive SI pins only

Before the stitch the scan swap leaves each SI pin on its own flop's QN net, and timing-driven placement gave those two SI pins a buffer of their own. The stitch then moved the SI pins to their chains and left the buffers without load. The flow was not changed, and the frozen layouts keep both buffers.

The check on bad inputs
-----------------------

Two copies of the ``ptu`` final database were written to a work folder outside the checkout, and the check failed on each with exit status 1:

* one added BUFx2 (``extra_unloaded_buffer``) with its input on a live net and its output open: ``FAIL: 1 of 687 drivers without load are in no known class: extra_unloaded_buffer/Y``;
* ``place12467`` moved 20 um south of its flop: ``FAIL: 1 of 686 drivers without load are in no known class: place12467/Y``.

It also fails without ``PTU_ODB`` and on a database that does not exist (ORD-0007).

Not done: the check has not yet run inside a whole ``make signoff``, and the views check still lists drivers without load rather than classing them.

Revision C: a stitch orphan behind a repair buffer
-------------------------------------------------

On the final database of run ``revc-1`` the check failed on one driver:

.. code-block:: text

   placement buffers cut off by the scan stitch         3  place12616/Y place12692/Y place13849/Y
   in no known class                                    1  place13664/Y
   FAIL: 1 of 1106 drivers without load are in no known class: place13664/Y

``place13664`` (BUFx2) stands about 1 um from ``u_timebase.stamp[10]``, but its input is no longer on that flop's QN net: timing repair split the net, and ``rebuffer14373`` now drives both ``place13664`` and the SI pin of ``u_encoder0.last_stamp[4]``, the next flop of the chain, from ``stamp[10]``'s QN. It is a stitch orphan of the kind above, with a repair buffer put in front of it after the stitch. The check now traces a place buffer's input back through at most three buffers to a scan flop's QN, and measures the 5 um reach to that flop. On the same database it then read ``placement buffers cut off by the scan stitch 4`` and ``pass: 1106 drivers without load, each in a known class``.

Two bad copies of that database, written outside the checkout, each failed with exit status 1:

* ``place13664`` moved 20 um north, away from ``stamp[10]``: ``FAIL: 1 of 1106 drivers without load are in no known class: place13664/Y``;
* an added BUFx2 ``place_extra_unloaded`` on the same net as ``place13664``, 30 um east of it: ``FAIL: 1 of 1107 drivers without load are in no known class: place_extra_unloaded/Y``.
