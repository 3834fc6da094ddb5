diff --git a/rtl/ffn_picker.sv b/rtl/ffn_picker.sv
index 6b47e42..a1fd804 100644
--- a/rtl/ffn_picker.sv
+++ b/rtl/ffn_picker.sv
@@ -1,12 +1,9 @@
-// Issue picker: pairs the two oldest listed neurons onto the up lanes.
+// Issue picker: pairs the oldest listed neuron with the first of the next two on another bank.
 module ffn_picker (
   input  logic       clk,
   input  logic       reset_n,
-  // Entry 2 is weighed only by the ECO A picker.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [2:0] head_valid,
   input  logic [7:0] head_entry [3],        // {marker, neuron[4:0], slot[1:0]}
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic       record_room,
   output logic [1:0] head_shift,
   output logic [1:0] tail_shift,
@@ -26,11 +23,14 @@ module ffn_picker (
   logic       oldest_neuron;
   logic       oldest_marker;
   logic       same_token;
+  logic       third_neuron;
+  logic       second_collides;
+  logic       pair_second;
+  logic       pair_third;
   logic       pair;
   logic       conflict;
   logic       issue;
   logic       marker_pop;
-  logic [1:0] shift;
 
   // PARITY AND LANE TIMER
   always_ff @(posedge clk) begin
@@ -50,30 +50,36 @@ module ffn_picker (
   assign lanes_free_next = lane_wait <= 5'd1;
 
   // HEAD COMPARE
-  // ECO A adds entry 2 here and gives position 0 a select of its own.
+  // A marker separates tokens, so entry 2 needs no slot compare. It is of the oldest
+  // one's token whenever entry 1 is and entry 2 is a neuron.
   assign oldest_neuron = head_valid[0] && !head_entry[0][7];
   assign oldest_marker = head_valid[0] && head_entry[0][7];
   assign same_token = head_valid[1] && !head_entry[1][7] && head_entry[1][1:0] == head_entry[0][1:0];
-  assign pair = same_token && head_entry[1][3:2] != head_entry[0][3:2];
-  assign conflict = same_token && head_entry[1][3:2] == head_entry[0][3:2];
+  assign third_neuron = head_valid[2] && !head_entry[2][7];
+  assign second_collides = same_token && head_entry[1][3:2] == head_entry[0][3:2];
+  assign pair_second = same_token && head_entry[1][3:2] != head_entry[0][3:2];
+  assign pair_third = second_collides && third_neuron && head_entry[2][3:2] != head_entry[0][3:2];
+  assign pair = pair_second || pair_third;
+  assign conflict = second_collides && !pair_third;
 
   // PICK
   assign issue = oldest_neuron && lane_wait == 5'd0 && !parity && record_room;
   assign marker_pop = oldest_marker && record_room;
 
+  // A pair of entries 0 and 2 moves entry 1 to the head and the rest up by two.
   always_comb begin
     if (issue) begin
-      shift = pair ? 2'd2 : 2'd1;
+      head_shift = pair_second ? 2'd2 : 2'd1;
+      tail_shift = pair ? 2'd2 : 2'd1;
     end else if (marker_pop) begin
-      shift = 2'd1;
+      head_shift = 2'd1;
+      tail_shift = 2'd1;
     end else begin
-      shift = 2'd0;
+      head_shift = 2'd0;
+      tail_shift = 2'd0;
     end
   end
 
-  assign head_shift = shift;
-  assign tail_shift = shift;
-
   // PICK REGISTER
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -93,7 +99,13 @@ module ffn_picker (
     if (issue || marker_pop) begin
       pick_pair <= issue && pair;
       pick_neuron_a <= issue ? head_entry[0][6:2] : 5'd0;
-      pick_neuron_b <= issue && pair ? head_entry[1][6:2] : 5'd0;
+      if (issue && pair_second) begin
+        pick_neuron_b <= head_entry[1][6:2];
+      end else if (issue && pair_third) begin
+        pick_neuron_b <= head_entry[2][6:2];
+      end else begin
+        pick_neuron_b <= 5'd0;
+      end
       pick_slot <= head_entry[0][1:0];
     end
   end
