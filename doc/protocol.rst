Buckbean-PTU protocol notes
===========================

The default rule tables encode a directory protocol with three stable states and one transient state at the home. Each line has a directory entry at its home: a state, the owner while the line is in M, and the list of sharers. A cache asks for a line with GetS or GetM and gives it back with PutS or PutM. The home answers each request in one handler, except a GetS to an owned line, which it forwards to the owner and completes when the owner's copy comes back. Invalidation acks go from the sharers straight to the requester, which counts them against the ack count carried by the home's data, so the home never waits for acks.

Any of the four engines can run the handler of any line. The hub holds the handlers of one line in order and dispatches at most one of them in a cycle. Each handler is one transition record at the PTU, on the port of the engine that ran it.

The design assumes the following of the node:

* Messages between one pair of nodes (the home or a cache) arrive in the order in which they were sent. Messages of different pairs are unordered.
* A message that its receiver stalls stays queued and holds back only the later messages of its own pair.
* The home reads and writes memory within the handler, so a handler never waits for DRAM.

Home states
-----------

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - I
     - no cache holds the line, memory is current
   * - 1
     - S
     - one or more sharers, memory is current
   * - 2
     - M
     - one owner, which may have written the line
   * - 3
     - SD
     - the owner has been sent a forwarded GetS, and the home waits for its copy
   * - 4 to 15
     -
     - not used

Messages
--------

Incoming messages, the rule index's low four bits:

.. list-table::
   :header-rows: 1

   * - Code
     - Message
     - From
     - Meaning
   * - 0
     -
     -
     - not used, since no handler runs without a message
   * - 1
     - GetS
     - cache
     - read request
   * - 2
     - GetM
     - cache
     - write request, also from a sharer that upgrades
   * - 3
     - PutS
     - cache
     - a sharer gives up its copy
   * - 4
     - PutM
     - cache
     - the owner writes the line back and gives it up
   * - 5
     - Data
     - old owner
     - the owner's copy, in answer to a forwarded GetS
   * - 6 to 15
     -
     -
     - not used

Outgoing messages:

.. list-table::
   :header-rows: 1

   * - Code
     - Message
     - To
     - Meaning
   * - 0
     - None
     -
     - the handler sends nothing
   * - 1
     - Data
     - requester
     - the line, with the number of invalidation acks to collect
   * - 2
     - FwdGetS
     - owner
     - send the line to the requester and to the home, keep a shared copy
   * - 3
     - FwdGetM
     - owner
     - send the line to the requester and invalidate the own copy
   * - 4
     - PutAck
     - sender of the put
     - the put is complete
   * - 5 to 15
     -
     -
     - not used

A GetM in S also sends Inv to every sharer but the requester. The record carries one outgoing message, Data, and the number of invalidations is its ack count.

The counts in a record are defined as follows:

* The sharer count is the number of sharers in the directory entry, other than the sender of the incoming message, when the handler starts. The owner is not a sharer, so the count is 0 in I and M.
* The ack count is the number of acks that the requester must collect. It is nonzero only on the Data of a GetM in S.

On every exclusive grant the ack count equals the sharer count. The ack count check of the interface specification holds every exclusive grant to this unless its entry has ACK_EXEMPT set, and the default protocol never breaks it.

Transitions
-----------

Each row is one rule entry. A handler may take any of the states after that its row allows, as the action column says. Counts of 0xFF are not bounded.

.. list-table::
   :header-rows: 1

   * - Before
     - Incoming
     - After
     - Outgoing
     - Max sharers
     - Max acks
     - Marks
     - Action
   * - I
     - GetS
     - S
     - Data
     - 0
     - 0
     - shared grant
     - add the requester to the sharers
   * - I
     - GetM
     - M
     - Data
     - 0
     - 0
     - exclusive grant
     - the requester becomes owner
   * - I
     - PutS
     - I
     - PutAck
     - 0
     - 0
     -
     - stale put
   * - I
     - PutM
     - I
     - PutAck
     - 0
     - 0
     -
     - stale put, data dropped
   * - S
     - GetS
     - S
     - Data
     - 0xFF
     - 0
     - shared grant
     - add the requester to the sharers
   * - S
     - GetM
     - M
     - Data
     - 0xFF
     - 0xFF
     - exclusive grant
     - Inv to the other sharers, acks = sharer count, the requester becomes owner
   * - S
     - PutS
     - S or I
     - PutAck
     - 0xFF
     - 0
     -
     - remove the sender, I when no sharer is left
   * - S
     - PutM
     - S
     - PutAck
     - 0xFF
     - 0
     -
     - stale put, remove the sender
   * - M
     - GetS
     - SD
     - FwdGetS
     - 0
     - 0
     - release, shared grant
     - owner and requester become sharers
   * - M
     - GetM
     - M
     - FwdGetM
     - 0
     - 0
     - release, exclusive grant
     - the requester becomes owner (a transfer)
   * - M
     - PutS
     - M
     - PutAck
     - 0
     - 0
     -
     - stale put
   * - M
     - PutM
     - I or M
     - PutAck
     - 0
     - 0
     - release
     - memory written and I if the sender owns the line, otherwise a stale put and M
   * - SD
     - PutS
     - SD
     - PutAck
     - 0xFF
     - 0
     -
     - remove the sender
   * - SD
     - PutM
     - SD
     - PutAck
     - 0xFF
     - 0
     -
     - stale put from the old owner, remove the sender
   * - SD
     - Data
     - S or I
     - None
     - 0xFF
     - 0
     -
     - memory written, I when no sharer is left

In SD the hub holds GetS and GetM until the owner's copy has arrived, so no handler runs on them.

Every entry, those above and all others, has freeze enable and count enable set. The cause code of an entry is 0x40 plus its index when the state before is 0 to 3 (0x40 to 0x7F), and 0xFF for any other state before. The codes therefore stay clear of the codes 0xC0 to 0xC7, which the unit gives itself.

Unexpected messages
~~~~~~~~~~~~~~~~~~~

A message that a state does not expect is an error. Its entry allows no state after and no outgoing message, and its maximum counts are 0, so any transition on it is a violation of classes 0 and 1, and also of class 2 if a count is nonzero. The entry still has freeze enable, count enable and its cause code. This covers every entry of an unused state, message codes 0 and 6 to 15, Data outside SD, and GetS and GetM in SD.

Upgrades counted with the requester
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The default protocol takes the sharer count without the sender of the incoming message, so on an upgrade (a GetM from a sharer, in S) it counts only the other sharers, one for each Inv and each ack. Some directories report the size of their whole sharer list when the handler starts. The requester stays in that list until it is granted the line, so such a directory counts it as well. The home sends no Inv to the requester, which collects no ack from itself, so the Data of an upgrade carries one ack fewer than the sharer count. With three sharers, the requester among them, the record carries a sharer count of 3 and an ack count of 2, and the ack count check would flag it.

A table for such a directory sets ACK_EXEMPT (bit 8) on the entries that grant upgrades, (S, GetM) in the codes above, so that their records are not held to the ack count check. Their other checks stand, and the entry's maximum counts still bound both counts. The rule index cannot tell an upgrade from a GetM of a cache without a copy, whose ack count equals its sharer count, so neither is checked for acks on such an entry.

Table image
~~~~~~~~~~~

``model/default_rules.py`` holds the table above and writes the 256-entry image ``tests/cases/default_rules.hex``, one 16-digit hex word a line, entry 0 first, for ``$readmemh``. The same script writes the table as Murphi functions for the models, and ``make model`` fails when the committed image differs from what the script generates.

Caches
------

The models need the cache side as well. A cache has one request outstanding at a time and stalls its processor until it completes.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - I, S, M
     - stable states with no copy, a read-only copy and a writable copy
   * - IS_D
     - GetS sent, waiting for data. An Inv waits until the data has arrived.
   * - IM_AD, SM_AD
     - GetM sent, waiting for data and acks, which may come first. An Inv in SM_AD is acked and leads to IM_AD.
   * - IM_A, SM_A
     - data received, waiting for the remaining acks
   * - MI_A
     - PutM sent. A forwarded request is still served from the copy.
   * - SI_A, II_A
     - PutS sent, or the copy already given away, waiting for PutAck

While a store is in IM_AD, IM_A, SM_AD or SM_A, forwarded requests wait until the store completes.

Models
------

``make model`` builds and runs two Murphi models with Rumur (four threads, a bound of 300 s each) and fails if either finds an error, leaves a cover point unreached, or runs out of time. Both read the rule table from the generator above.

Protocol model
~~~~~~~~~~~~~~

One home, three caches and one line, with the network ordered between each pair of nodes. Every home handler is checked against its rule entry: the state after, the outgoing message and both counts. A message that reaches the home in a state whose entry allows nothing is an error, and so is any message that a cache state does not expect. The model also checks:

* a single writer or any number of readers, at all times
* every readable copy, and memory while the line is in I or S, holds the last value written
* the directory lists a sharer in S and none in I
* the marks as the grant window would see them, with every handler on a different engine: no grant meets an unreleased exclusive grant, and the window holds the line while, and only while, it is in M, except after a stale PutM (see Findings)
* ack count equal to sharer count on every exclusive grant
* no deadlock, and from every state all caches, the home and the network can return to rest
* every transition that the table allows is reached.

It leaves out the engines and the PTU pipeline, more than one line, DRAM latency, and data beyond two values (a store always changes the value). It was also run once with two caches (1,230 states) and with four caches (116,898 states, 10 s), with no error.

Pipeline model
~~~~~~~~~~~~~~

The check path cycle by cycle for three ports, two line addresses and a grant window of depth 2: capture, rule read, check, window compare with release and insert, violation vector, trigger. There are no stalls or bypasses, as specified. The rule table is the default table with ACK_EXEMPT set on (S, GetM), as a table for a directory that counts the requester sets it. Each cycle's transitions are chosen from templates of that table. In coherent traffic they follow the protocol for each line, once a line in a cycle. In arbitrary traffic they are shared grant, exclusive grant, transfer and release on either line, three templates that break classes 0, 2, and 0 with 1, and two upgrades with one ack fewer than their sharers, one of them with a state after that is not allowed.

A reference computes each record's violations when it is captured, from the protocol's own marks and a window kept as, for each line, the engine of its newest exclusive grant and the number of grants inserted since. The model checks:

* every violation vector equals the reference, so every conflict within the window depth is flagged and no other
* no record of coherent traffic is flagged, including transfers and grants after checking was disabled and enabled again
* a transfer is never a conflict unless another port grants its line exclusively in the same cycle
* the window holds at most one valid entry a line, and is empty after any cycle captured while a port was disabled
* the trigger fires, and its cause is chosen, as the reference says, exactly four edges after capture, so violations come out in the order of their transitions. The check stage makes the ack count check on entries without ACK_EXEMPT, and the reference gives cause 0xC4 + port to an exclusive grant whose counts differ and that breaks neither class 0 nor class 1. The reference takes the exemption from the templates, which expect no ack count violation on an upgrade, and not from the table.
* no deadlock, and a cover point for each window and trigger case (conflict with the oldest entry, superseded grant, entry falling out, clear and trigger in one cycle, trigger ignored while frozen, trigger on the ack count check, record on a disabled port, exempt record with unequal counts that passes, exempt record flagged by another class, exempt grant in a conflict).

It leaves out the following, to stay within the time bound:

* at most two records are in the capture, rule read and check stages together, or three in one cycle while those stages are otherwise empty
* only port 2 has its checking disabled, once a run, and only in coherent traffic
* the class mask is 0xF or 0x8 (0xF in coherent traffic), and the trigger is always armed
* ``freeze_cause`` is compared with the reference at the edge that sets it and is not kept afterwards
* coherent traffic treats S as I in the directory, which the window cannot tell apart, so the exempt upgrades occur only in arbitrary traffic
* an exempt record over a maximum count, since (S, GetM) bounds neither count (the bench's ``ack_check`` run has such records)
* counters, the trace path, AXI, resets and rule-table writes.

The model was also run once at depth 3, with DEPTH set to 3 in a copy of its source and the same five-minute bound, by ``make -f model/murphi/model.mk model MODEL_NAMES=pipeline MODEL_THREADS=4``. It explored 18,370,790 states and fired 40,573,458 rules in 172 s on four threads, with no error and every cover point hit.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (2 threads)
     - Result
   * - protocol
     - 13,670
     - 45,358
     - 1 s
     - no error
   * - pipeline
     - 10,527,230
     - 23,230,794
     - 184 s
     - no error

The figures are from one run of ``make model MODEL_THREADS=2`` on the revision 3 sources.

Each check was also seen to fail on a bad input. A table without the release mark on (M, GetM) fails both models, a stale table image stops ``make model`` before Rumur runs, and a bound of 3 s makes the pipeline model fail on time. Pipeline variants with the compare ahead of the releases, with a window that moves by every exclusive grant, with the cause taken from the highest port, with a check stage that ignores ACK_EXEMPT, and with a table that lacks it on (S, GetM) each failed against the reference.

Findings
--------

Each counterexample is kept as a bench case under ``tests/cases/murphi_*.txt``.

.. list-table::
   :header-rows: 1

   * - Model
     - Counterexample
     - Outcome
     - Bench case
   * - protocol, unordered network
     - A sharer evicts while a GetM invalidates it. The home answers the stale PutS in M, and the PutAck overtakes the Inv, which reaches the cache in I.
     - The network is ordered between each pair of nodes.
     - ``murphi_putack_overtakes_inv``
   * - protocol
     - In SD the new reader evicts and the old owner's PutM arrives. The owner's copy then finds no sharer, and the home would enter S with an empty sharer list.
     - The home goes to I, and (SD, Data) allows S or I.
     - ``murphi_sd_data_last_sharer``
   * - protocol
     - (S, PutM) with the sender as the last sharer was never reached under pair ordering.
     - (S, PutM) allows only S.
     -
   * - protocol
     - A PutM that lost the race with a forwarded GetM reaches the home in M. Its release mark removes the line from the window while the new owner holds it.
     - Accepted. The entry cannot tell the owner's PutM from a stale one, and without the mark a grant by another engine after a writeback would be flagged.
     - ``murphi_stale_putm_release``
   * - pipeline, two handlers of a line in a cycle
     - An exclusive grant and a forwarded GetS of one line in one cycle, legal in port order, flag the GetS by the same-cycle rule.
     - The hub dispatches at most one handler of a line in a cycle.
     - ``murphi_same_cycle_grant``
   * - pipeline, window enable read at the window stage
     - A grant captured just before port 2 is disabled reaches the window after it is enabled again. The release on port 2 was not checked, and a later shared grant is a false conflict.
     - The window follows the enable state of the cycle in which its records were captured.
     - ``murphi_disable_boundary``
   * - pipeline, window moving by every grant
     - Two exclusive grants of one line in one cycle leave a hole, and an older entry falls out one grant early.
     - The window moves by the inserted grants only.
     - ``murphi_window_shift``

Decisions
---------

These points were open in the plan, and the tables and models follow them.

* The protocol is MSI with acks collected by the requester, four home states and five incoming messages. Code 0 is not used for an incoming message and means no message when outgoing.
* A record carries the message sent to the requester or owner. The invalidations of a GetM in S are counted by the ack count, not recorded.
* The sharer count excludes the sender and is taken before the transition, so that it equals the ack count on every exclusive grant. The default tables therefore set ACK_EXEMPT on no entry.
* Counts that the protocol does not bound have a maximum of 0xFF.
* (M, GetS) is a release and a shared grant, and (M, GetM) a release and an exclusive grant, so that another engine can serve a line that one engine granted. (M, PutM) releases, stale or not.
* Every entry has freeze enable and count enable set, error entries included. Cause codes are 0x40 plus the index for states 0 to 3, and 0xFF otherwise.
* The network is ordered between each pair of nodes, the home holds GetS and GetM in SD, and a cache holds an Inv in IS_D and forwarded requests while its store is pending.
* The hub dispatches at most one handler of a line in a cycle.
* Of several exclusive grants of one line in one cycle, only the highest port's is inserted, and the window moves by the number of grants inserted.
* The window takes the enable state of all ports from the cycle in which its records were captured. A cycle captured while any port was disabled empties the window and is neither compared nor inserted.
