Revision 4: trace path fixes and run rev4-1
===========================================

Revision 4 (PTU_ID 0x50545504) takes the ack count check and ACK_EXEMPT of release 3.0 into rtl/ and fixes three faults of the trace path that runs of the bench found on the sources of ``ptu_meco``. It is laid out whole as the level ``ptu`` in run ``rev4-1``.

Faults and their bench runs
---------------------------

Each fault has a run of the bench that fails on the RTL before the fix and passes after it. The runs below were made with the bench binary that the sign-off command built, on the sources of commit 3830314 with rtl/ taken from commit f698da7 (the release 3.0 sources with both patches applied, PTU_ID set to 0x04 so that the register checks agree), and on commit 3830314 itself. Since the sign-off command takes at most twelve bench runs, the bench runs ``post_zero`` and ``idle_flush`` within the ``trigger`` run and ``throughput`` within the ``overflow`` run, and each can also be run alone (``+test=post_zero``).

.. list-table::
   :header-rows: 1

   * - Run
     - Before the fix
     - After
   * - ``post_zero``
     - 10 errors, among them ``post_zero: PRE 0, POST 0, triggering record across lines 0 and 1: 1 of the 2 records sent are in the trace, with LOSS_COUNT 0``, and the same with PRE 1023
     - passes
   * - ``idle_flush``
     - 9 errors, among them ``idle_flush: TRACE_IDLE_LIMIT 1, trigger on port 0: 11 of the 13 records sent are in the trace, with LOSS_COUNT 0`` and ``TRACE_IDLE_LIMIT 2, trigger on port 1: 12 of the 13``
     - passes
   * - ``throughput``
     - 6 errors: seeds 1, 2 and 3 lose 5, 5 and 45 of 2,800 records at 56.99, 56.00 and 57.46 bits a record
     - passes, LOSS_COUNT 0 for each seed

* Post-trigger window of 0. The store ended the window when the trigger line was written, while the rest of a triggering record that ran into the next line was still in the packer. Each buffer line now carries a flag for the triggering record's last byte, and with POST = 0 the window ends at the line that holds it. The model had the same fault and follows. ``post_zero`` also covers a record alone in its line and a record ending at byte 31, which passed before. The ``trigger`` run now marks a triggering record from every port in each of the twelve buffer lines (runs/mutants_rev4.rst).
* Idle end and STOP. The idle count ran on the capture registers, but the drain began at once, while records of the last traced transitions were still in the encoders. ``take`` fell with ``accept``, so those records were neither stored nor counted as lost. A stop now lowers ``trace_active`` at once and starts the drain three cycles later. ``idle_flush`` runs limits 1 to 4 and two STOP cases, which passed before.
* Buffer size. Four records a cycle of 3 or 18 bytes (0.73 and 0.27) averaging 56 to 60 bits overflowed the five-line buffer. It now has twelve lines, sized in the plan (Throughput) with model/buffer_backlog.py, and the interface specification states the room test exactly. The seeds of ``throughput`` are the first three, and the ``workload`` run now sends the same spread (seed 1, 56.29 bits a record as encoded, 56.17 bits in the bench's figure).

Every other run of the bench passes on the fixed RTL (commit 3830314, 15 of 15 items). The throughput run checks the requirement (no record lost), and ``post_zero`` and ``idle_flush`` check the specification, each record located from its encoded length.

Own checks
----------

* SLVT share. scripts/slvt_share.tcl counts the SLVT share of the logic cells on the final database in the own checks, and fails above 32%. On a copy of the placed database of this run with every cell that has an SLVT twin swapped to it (``make own-checks-bad-input``) it reads ``FAIL: SLVT is 98.17% of the logic cells, above 32%``. On the placed database it reads 8.31% (5,926 of 71,314 logic cells).
* Signal layers. The floorplan check now decodes the routed wire of every signal net and fails a wire or via on M8 or M9. On a copy of the placed database with the net of ``freeze`` given a wire from M7 up to M8 it reads ``FAIL: signal net freeze has a routed wire on M8``. The check as it was, which read only special wires, passed that copy (``check_floorplan: clean``).

Layout run
----------

``make final`` at commit d108cce from an empty build folder, 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 67,994 cells, 22,702 um2 with macros (58.6% of the core), 11,024 flops
   * - placement
     - 63.3% utilization with the placement buffers, spare reach 23.36 um, floorplan check clean
   * - clock tree
     - setup -30.7 ps after the stage's repair (550 endpoints, worst ``u_packer.base[5]``)
   * - global route
     - overflow 0, setup -8.8 ps, hold -3.5 ps at SS
   * - detailed route
     - 0 violations, setup -30.0 ps, hold +16.3 ps at SS
   * - repair, first form (stopped)
     - 315 cells to SLVT: setup -14.0 ps, hold +16.3 ps at SS, on 47 ring gate copies; the stage was stopped during its whole route
   * - repair, with gate clock delays
     - 47 gate copies a buffer of clock delay later, 634 hold buffers on 623 endpoints and a whole route (77,963 nets, 0 violations in 28.5 minutes); 112 more cells to SLVT: setup -0.3 ps; hold -14.2 ps at SS and -19.5 ps at FF in the stage's own timing
   * - final
     - 77,233 cells, SLVT 10.1%, 0 route violations; setup -0.3 ps, hold -2.8 ps at SS and -16.1 ps at FF in the stage's own timing

The worst paths after routing end at the enables of the packer's ring gates. The gates' copies hang early in the tree, so an enable from leaf flops loses the skew between them::

    u_packer.lane3_offset[2]$_DFF_P_/CLK       295.3
    ...
    u_packer.ring[0].u_gate.u_icg_copy_21/ENA  1030.1   data arrival time
    u_packer.ring[0].u_gate.u_icg_copy_21/CLK  1041.1   (218.1 ps of clock network)
                                               -30.0    slack (VIOLATED)

The SLVT swaps of the repair stage (315 cells) left -14.0 ps, all on 47 ring gate copies. The repair stage then gained a rule that delays the clock of such a gate by one buffer, as it already did for a flop, when every flop on its gated clock has room (commit 9f5693b). A first form of the rule crashed, since it searched again while holding the endpoints of an earlier search. The run's repair stage was stopped and started again from the routed database. With the 47 gates delayed, setup after the whole route was -6.5 ps and -0.3 ps after the swaps, and hold at FF fell to -19.5 ps: the buffer before an ICGx8DC copy took 36 ps at FF, where the plan charges 10 ps, so the scan inputs behind the gates lost their hold (``u_packer.ring[10].data[235]`` SI at -6.9 ps), and one scan input port path read -19.5 ps after the route. The flow gained a second pass of the repair steps, which runs when the first leaves a hold endpoint below 0 (commit 9d5e999), and the run went on from the first pass's result.

Before the final stage ran, a ``make final`` call read the changed design.json (the bench's entries) and flow.mk (a second repair pass) into every stage's key and began to synthesize again. It was stopped within a minute, after it had deleted the synthesis results. design.json and flow.mk were set back to their content at commit d108cce, the keys were written again from that content, with times older than each stage's result, and ``make synth`` made the netlist again (67,994 cells, 22,702.2 um2, as before). The stages from the floorplan on were not run again. The second repair pass was dropped, because any change to flow.mk reads into every stage's key. The repair stage's own key leaves out the repair scripts (README, Known weaknesses), so its first restart above needed the stage's result removed.

Sign-off
--------

``make signoff`` at commit fb0d0dd on this build (the own checks at the same commit): SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup/func/SS -0.3 ps (``u_packer.lane0_offset[2]`` to ``u_packer.ring[4].u_gate.u_icg_copy_17/ENA``); hold -2.8 / -8.6 / -16.1 ps at SS / TT / FF in both modes (``scan_in[1]`` to ``u_encoder0.field_transaction_delta[5]`` SI at TT and FF, ``u_packer.ring[1].data[177]`` to ``u_packer.ring[8].data[245]`` SI at SS)
   * - electrical
     - slew at SS: ``_060390_/A2`` 347 ps and ``_060387_/Y`` 337 ps against 320 ps
   * - record
     - the recorded figures were those of release 3.0 (renewed by the ``--record`` run below)
   * - own checks
     - ``clk`` insertion 370.6 ps and skew 97.0 ps (clock tree), utilization 65.0% (floorplan); every other own check passes, among them SLVT 10.07% and no signal wire above M7 on 77,945 routed nets
   * - every other check
     - PASS (26 checks), among them bench, coverage 99.57% / 98.67%, mutants 96.7% / 100%, equivalence, gate-level simulation, DRC, LVS, IR drop 0.85% (5.98 mV) and power 57.78 mW

The misses are listed in signoff/pending. ``signoff run signoff/ptu.toml --record`` then renewed the ``ptu`` rows of runs/signoff.csv from the same build, with every figure as above, and read SIGNOFF OPEN (open: slack, electrical).

Cause and next step
-------------------

Every setup miss lies on the enables of the ring gates, which the twelve-line buffer multiplies: each enable comes from the lane registers through the slot decode of ``written``, and the clock tree hangs the gate copies about 77 ps ahead of the leaf flops that launch it. The repair's clock delay at the gates closed setup to -0.3 ps but cost the scan inputs behind them their hold and put ``clk`` over its insertion and skew limits, so it is the wrong tool here. The next layout registers the slot write enables in pack 2, from the same terms, so that each gate's enable comes straight from a flop, and drops the gate clock delays. That change is to the RTL and needs a new layout from synthesis, about three hours of flow and forty minutes of sign-off.

Not run
-------

* ``signoff run --release`` and ``make views``, since the layout is not signed off.
* The ECO and metal-only levels of release 3.0, which build at commit 825f678.
* A trial of the gate clock delay with the hold of the flops behind each gate charged 40 ps at FF and 60 ps at SS was stopped during its route: its plan left 319 scan inputs unbuffered, each needing more than the three buffers that the plan allows.

