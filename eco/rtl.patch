--- a/rtl/ptu_rule_lane.v
+++ b/rtl/ptu_rule_lane.v
@@ -123,6 +123,18 @@
     wire message_refused = ~allowed_messages[message_out];
     wire count_exceeded = (sharers > max_sharers) | (acks > max_acks);
 
+    // ACK COUNT CHECK
+
+    // An exclusive grant must carry one ack for each sharer. A failure is
+    // class 2, and its own cause replaces the entry's only where classes 0
+    // and 1 pass. The class mask is not seen here, so with only class 2
+    // armed such a record still reports the entry's cause. The count compare
+    // stays out of the cause select: it is the longest path here.
+    localparam [7:0] ACK_CAUSE = {6'b110001, PORT[1:0]};
+
+    wire ack_mismatch = read_data[15] & (acks != sharers);
+    wire ack_cause = ack_mismatch & ~(state_refused | message_refused);
+
     // CHECK OUTPUTS
 
     always @(posedge clk) begin
@@ -144,13 +156,13 @@
     );
 
     always @(posedge check_clk) begin
-        check_violation <= {count_exceeded, message_refused, state_refused};
+        check_violation <= {count_exceeded | ack_mismatch, message_refused, state_refused};
         check_exclusive <= read_data[15];
         check_shared <= read_data[14];
         check_release <= read_data[13];
         check_freeze <= read_data[12];
         check_count <= read_data[11];
-        check_cause <= read_data[7:0];
+        check_cause <= ack_cause ? ACK_CAUSE : read_data[7:0];
         check_line <= line;
     end
 
--- a/rtl/ptu_regs.v
+++ b/rtl/ptu_regs.v
@@ -123,7 +123,7 @@
     wire [7:0] revision;
 
     ptu_revision_id #(
-        .REVISION (8'h01)
+        .REVISION (8'h02)
     ) u_revision_id (
         .clk      (clk),
         .revision (revision)
--- a/rtl/ptu_trigger.v
+++ b/rtl/ptu_trigger.v
@@ -123,7 +123,8 @@
 
     reg [7:0] next_cause;
 
-    // Grant conflicts take 0xC0 + port. Causes 0xC4 to 0xC7 stay free for a later check.
+    // Grant conflicts take 0xC0 + port. The rule lanes give 0xC4 + port for
+    // the ack count check in place of the entry's cause.
     always @(*) begin
         case (first_class)
             2'd3:    next_cause = {6'b110000, first_port};
