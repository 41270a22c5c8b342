--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -375,13 +375,40 @@
      - outgoing message not allowed
      - the entry's cause code
    * - 2
-     - sharer count above its maximum, or ack count above its maximum
-     - the entry's cause code
+     - sharer count above its maximum, ack count above its maximum, or ack count unequal to the sharer count on an exclusive grant
+     - the entry's cause code, or 0xC4 + port for the ack count check
    * - 3
      - grant conflict (see Grant window)
      - 0xC0 + port
 
-Cause codes 0xC4 to 0xC7 are reserved for a later check. The default protocol and its tables are given in the protocol notes of this specification.
+The default protocol and its tables are given in the protocol notes of this specification.
+
+Ack count check
+~~~~~~~~~~~~~~~
+
+An exclusive grant must carry one ack for each sharer. A checked record whose entry has the exclusive-grant mark set therefore has a class 2 violation when its ack count differs from its sharer count, whatever the entry's maximum counts. Ownership transfers carry the mark and are checked too, and records of entries without it are not. The check is made at edge n+3 with the entry's other checks, on the same records (those of a port whose CHECK_ENABLE bit was set at capture), whatever the other ports' bits.
+
+A failure counts and triggers as any class 2 violation does. It increments the port's class 2 counter when the entry's count enable is set, and it can trigger when class 2 is set in TRIGGER_CONTROL.CLASS_MASK and the entry's freeze enable is set. Its cause code is 0xC4 + port when the record breaks neither class 0 nor class 1, and the entry's cause code when it does, whatever CLASS_MASK. A record that fails the check and breaks another rule as well gives these outcomes:
+
+.. list-table::
+   :header-rows: 1
+
+   * - The record on port N also
+     - Counters incremented
+     - Class and cause if it triggers, every class set in CLASS_MASK
+   * - exceeds a maximum count
+     - class 2, once
+     - 2, 0xC4 + N
+   * - has a state after or an outgoing message that is not allowed
+     - class 0 or 1 or both, and class 2
+     - the lowest of them, the entry's cause code
+   * - is a grant conflict
+     - classes 2 and 3
+     - 2, 0xC4 + N
+
+With classes left out of CLASS_MASK, the trigger takes the lowest class that is set in it (see Trigger and freeze), and the cause follows the rule above. With only class 2 set, a record that fails the check and has a state after that is not allowed triggers with class 2 and the entry's cause code. With only class 3 set, a record that fails the check and is a grant conflict triggers with class 3 and 0xC0 + N.
+
+A unit that makes the check gives the cause codes 0xC0 to 0xC7 itself, so rule entries must not use them. An entry's cause code is passed on unchanged, so a code of that range in an entry gives a ``freeze_cause`` that only TRIGGER_STATUS.CLASS tells apart from the unit's own. PTU_ID reads 0x50545502 on a unit that makes the ack count check, and 0x50545501 on one that does not.
 
 Pipeline timing
 ~~~~~~~~~~~~~~~
--- a/doc/protocol.rst
+++ b/doc/protocol.rst
@@ -118,7 +118,7 @@
 * The sharer count is the number of sharers in the directory entry, other than the sender of the incoming message, when the handler starts. The owner is not a sharer, so the count is 0 in I and M.
 * The ack count is the number of acks that the requester must collect. It is nonzero only on the Data of a GetM in S.
 
-On every exclusive grant the ack count equals the sharer count. This is the invariant that the ECO adds as a check, and the default protocol never breaks it.
+On every exclusive grant the ack count equals the sharer count. The ack count check of the interface specification holds every exclusive grant to this, and the default protocol never breaks it.
 
 Transitions
 -----------
@@ -259,7 +259,7 @@
 
 In SD the hub holds GetS and GetM until the owner's copy has arrived, so no handler runs on them.
 
-Every entry, those above and all others, has freeze enable and count enable set. The cause code of an entry is 0x40 plus its index when the state before is 0 to 3 (0x40 to 0x7F), and 0xFF for any other state before. The codes therefore stay clear of the grant-conflict codes 0xC0 to 0xC7.
+Every entry, those above and all others, has freeze enable and count enable set. The cause code of an entry is 0x40 plus its index when the state before is 0 to 3 (0x40 to 0x7F), and 0xFF for any other state before. The codes therefore stay clear of the codes 0xC0 to 0xC7, which the unit gives itself.
 
 Unexpected messages
 ~~~~~~~~~~~~~~~~~~~
@@ -327,8 +327,8 @@
 * no record of coherent traffic is flagged, including transfers and grants after checking was disabled and enabled again
 * a transfer is never a conflict unless another port grants its line exclusively in the same cycle
 * the window holds at most one valid entry a line, and is empty after any cycle captured while a port was disabled
-* the trigger fires, and its cause is chosen, as the reference says, exactly four edges after capture, so violations come out in the order of their transitions
-* no deadlock, and a cover point for each window and trigger case (conflict with the oldest entry, superseded grant, entry falling out, clear and trigger in one cycle, trigger ignored while frozen, record on a disabled port).
+* the trigger fires, and its cause is chosen, as the reference says, exactly four edges after capture, so violations come out in the order of their transitions. The check stage makes the ack count check, and the reference gives cause 0xC4 + port to an exclusive grant whose counts differ and that breaks neither class 0 nor class 1.
+* no deadlock, and a cover point for each window and trigger case (conflict with the oldest entry, superseded grant, entry falling out, clear and trigger in one cycle, trigger ignored while frozen, trigger on the ack count check, record on a disabled port).
 
 It leaves out the following, to stay within the time bound:
 
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -178,11 +178,11 @@
    * - Cause
      - Meaning
    * - entry's cause code
-     - violation of class 0 to 2 (state after, outgoing message, counts) on a rule-table entry with freeze enabled
+     - violation of class 0 or 1 (state after, outgoing message), or a count above its maximum (class 2), on a rule-table entry with freeze enabled
    * - 0xC0 + port
      - grant conflict (class 3) on that port
-   * - 0xC4 to 0xC7
-     - reserved for a later check
+   * - 0xC4 + port
+     - ack count unequal to the sharer count on an exclusive grant (class 2) on that port (interface specification, Ack count check)
 
 ``freeze`` and its cause stay until software writes 1 to TRIGGER_STATUS.FROZEN or the core is reset. A trigger while frozen is ignored, and a trigger in the cycle of the clear wins (interface specification, Trigger and freeze).
 
