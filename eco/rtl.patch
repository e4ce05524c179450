diff -ru a/rtl/top/apb_regs.v b/rtl/top/apb_regs.v
--- a/rtl/top/apb_regs.v
+++ b/rtl/top/apb_regs.v
@@ -56,7 +56,8 @@
   wire is_control = is_region & (apb_paddr[3:2] == 2'b10);
 
   wire listed = is_id | is_status | is_ahb_upper | is_urgent | is_scratch | is_region;
-  wire refused = ~listed | (apb_pwrite & (is_id | is_status)) | (apb_pwrite & is_control & apb_pwdata[7]);
+  wire urgent_invalid = apb_pwdata[3:0] > 4'd8;
+  wire refused = ~listed | (apb_pwrite & (is_id | is_status)) | (apb_pwrite & is_control & apb_pwdata[7]) | (apb_pwrite & is_urgent & urgent_invalid);
   wire clk_side = is_ahb_upper | is_urgent | is_region;
 
   reg [31:0] scratch;
diff -ru a/rtl/top/artery_xbar.v b/rtl/top/artery_xbar.v
--- a/rtl/top/artery_xbar.v
+++ b/rtl/top/artery_xbar.v
@@ -706,11 +706,20 @@
   wire [80:0]  request_take;
   wire [80:0]  response_take;
 
+  // urgent port, one-hot
+  wire [4:0]   urgent;
+  wire         urgent_settle;
+  wire [8:0]   urgent_port;
+
   genvar port;
   genvar source;
   genvar taker;
 
   generate
+    for (port = 0; port < 9; port = port + 1) begin : g_urgent
+      assign urgent_port[port] = urgent[3:0] == port;
+    end
+
     for (port = 0; port < 9; port = port + 1) begin : g_input
       link_input_port #(
         .RESPONSES (port < 8)
@@ -786,6 +795,9 @@
         .return_valid             (return_valid[port]),
         .return_write             (return_write[port]),
         .return_beats             (return_beats[5*port +: 5]),
+        .urgent_port              (urgent_port),
+        .urgent_enable            (urgent[4]),
+        .urgent_settle            (urgent_settle),
         .li_valid                 (link_li_valid[port]),
         .li_ready                 (link_li_ready[port]),
         .li_phase                 (link_li_phase[3*port +: 3]),
@@ -845,7 +857,9 @@
     .cfg_addr        (cfg_addr),
     .cfg_wdata       (cfg_wdata),
     .table_read_data (table_read_data),
-    .ahb_upper       (ahb_upper)
+    .ahb_upper       (ahb_upper),
+    .urgent          (urgent),
+    .urgent_settle   (urgent_settle)
   );
 
   // AHB-Lite bridge, port 8
diff -ru a/rtl/top/class_arbiter.v b/rtl/top/class_arbiter.v
--- a/rtl/top/class_arbiter.v
+++ b/rtl/top/class_arbiter.v
@@ -8,6 +8,9 @@
   input  wire [8:0] head_headerless,
   input  wire [8:0] fits,
   input  wire       room,
+  input  wire [8:0] urgent_port,
+  input  wire       urgent_enable,
+  input  wire       urgent_settle,
 
   output wire       offer,
   output wire       load,
@@ -45,12 +48,20 @@
 
   assign rr_winner = (|rr_masked) ? (rr_masked & ~rr_masked_before) : (request & ~rr_request_before);
 
+  // The urgent port takes the turn unless it won the latest grant. Its history is read
+  // from last_source, so it follows a change of the port at once and needs no register.
+  // No turn is taken in the first cycle of a written value, which gives the paths from
+  // the URGENT flops two cycles.
+  wire urgent_won_last = |(last_source & urgent_port);
+  wire urgent_turn = urgent_enable & ~urgent_settle & ~urgent_won_last & |(urgent_port & request);
+  wire [8:0] choice = urgent_turn ? urgent_port : rr_winner;
+
   // the turn stops at the winner even when its credits fall short
   wire boundary = ~locked;
-  wire winner_fits = |(rr_winner & fits);
-  wire winner_last = |(rr_winner & head_last);
+  wire winner_fits = |(choice & fits);
+  wire winner_last = |(choice & head_last);
   wire [8:0] marker_needed = head_headerless & ~last_source;
-  wire marker_due = |(rr_winner & marker_needed);
+  wire marker_due = |(choice & marker_needed);
   wire grant = boundary & (|request) & winner_fits & room;
 
   wire locked_move = locked & room & |(lock_source & head_valid);
@@ -60,11 +71,15 @@
   assign load = grant | locked_move;
   // the marker takes no data select, which keeps the credits and the marker decision off the data path
   assign marker = boundary & marker_due;
-  assign select = locked ? lock_source : (rr_winner & ~marker_needed);
-  assign take = (locked_move ? lock_source : 9'd0) | ((grant & ~marker_due) ? rr_winner : 9'd0);
-  assign winner = rr_winner;
+  assign select = locked ? lock_source : (choice & ~marker_needed);
+  assign take = (locked_move ? lock_source : 9'd0) | ((grant & ~marker_due) ? choice : 9'd0);
+  assign winner = choice;
   assign granted = grant;
 
+  // the multicycle path from URGENT in the revision's constraints rests on this
+  urgent_settled: assert property (@(posedge clk) disable iff (!reset_n)
+    $changed({urgent_enable, urgent_port}) |-> !urgent_turn);
+
   always @(posedge clk) begin
     if (!reset_n) begin
       locked <= 1'b0;
@@ -74,9 +89,11 @@
     end else begin
       if (grant) begin
         locked <= marker_due | ~winner_last;
-        lock_source <= rr_winner;
-        pointer_mask <= rr_winner_before;
-        last_source <= rr_winner;
+        lock_source <= choice;
+        if (!urgent_turn) begin
+          pointer_mask <= rr_winner_before;
+        end
+        last_source <= choice;
       end else if (locked_move & locked_last) begin
         locked <= 1'b0;
       end
diff -ru a/rtl/top/config_bus.v b/rtl/top/config_bus.v
--- a/rtl/top/config_bus.v
+++ b/rtl/top/config_bus.v
@@ -15,11 +15,14 @@
   output reg  [27:0] cfg_wdata,
   input  wire [27:0] table_read_data,
 
-  output reg  [7:0]  ahb_upper
+  output reg  [7:0]  ahb_upper,
+  output reg  [4:0]  urgent,
+  output reg         urgent_settle
 );
 
   localparam KIND_REGION = 2'd0;
   localparam KIND_AHB_UPPER = 2'd1;
+  localparam KIND_URGENT = 2'd2;
 
   localparam STATE_IDLE = 2'd0;
   localparam STATE_ACCESS = 2'd1;
@@ -62,8 +65,11 @@
       cfg_addr <= 7'd0;
       cfg_wdata <= 28'd0;
       ahb_upper <= 8'd0;
+      urgent <= 5'd0;
+      urgent_settle <= 1'b0;
     end else begin
       cfg_we <= 1'b0;
+      urgent_settle <= 1'b0;
       case (state)
         STATE_IDLE: begin
           if (armed & request_sync) begin
@@ -79,6 +85,11 @@
           if (access_write & (access_kind == KIND_AHB_UPPER)) begin
             ahb_upper <= cfg_wdata[7:0];
           end
+          // every write of URGENT, also of the value it holds, keeps the turns off for a cycle
+          if (access_write & (access_kind == KIND_URGENT)) begin
+            urgent <= cfg_wdata[4:0];
+            urgent_settle <= 1'b1;
+          end
           settle_count <= 2'd0;
           state <= STATE_SETTLE;
         end
@@ -93,6 +104,7 @@
           case (access_kind)
             KIND_REGION: read_data <= table_read_data;
             KIND_AHB_UPPER: read_data <= {20'd0, ahb_upper};
+            KIND_URGENT: read_data <= {23'd0, urgent};
             default: read_data <= 28'd0;
           endcase
         end
diff -ru a/rtl/top/xbar_output.v b/rtl/top/xbar_output.v
--- a/rtl/top/xbar_output.v
+++ b/rtl/top/xbar_output.v
@@ -25,6 +25,10 @@
   input  wire         return_write,
   input  wire [4:0]   return_beats,
 
+  input  wire [8:0]   urgent_port,
+  input  wire         urgent_enable,
+  input  wire         urgent_settle,
+
   output wire         li_valid,
   input  wire         li_ready,
   output wire [2:0]   li_phase,
@@ -75,6 +79,9 @@
     .head_headerless (response_head_headerless),
     .fits            (9'h1ff),
     .room            (response_room),
+    .urgent_port     (9'd0),
+    .urgent_enable   (1'b0),
+    .urgent_settle   (1'b0),
     .offer           (response_offer),
     .load            (response_load),
     .marker          (response_marker),
@@ -148,6 +155,9 @@
         .head_headerless (request_head_headerless),
         .fits            (fits),
         .room            (room),
+        .urgent_port     (urgent_port),
+        .urgent_enable   (urgent_enable),
+        .urgent_settle   (urgent_settle),
         .offer           (offer),
         .load            (load),
         .marker          (marker),
