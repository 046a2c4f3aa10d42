diff -ruN a/rtl/ubc_cfg_sink.v b/rtl/ubc_cfg_sink.v
--- a/rtl/ubc_cfg_sink.v
+++ b/rtl/ubc_cfg_sink.v
@@ -9,7 +9,8 @@
   parameter REGS = 2,
   parameter [16*REGS-1:0] DEFAULTS = {16'h7FF0, 16'h6462},
   parameter ADDR_WIDTH = (REGS > 2) ? 2 : 1,
-  parameter SNAPSHOT = 0
+  parameter SNAPSHOT = 0,
+  parameter STATUS_WIDTH = 42
 ) (
   input                   clk,
   input                   rst_n,
@@ -24,10 +25,10 @@
   // snapshot side, used by the top's copy only
   /* verilator lint_off UNUSEDSIGNAL */
   input                   st_req,
-  input  [41:0]           status_in,
+  input  [STATUS_WIDTH-1:0] status_in,
   /* verilator lint_on UNUSEDSIGNAL */
   output                  st_ack,
-  output [41:0]           st_data
+  output [STATUS_WIDTH-1:0] st_data
 );
 
 // request and register select
@@ -106,7 +107,7 @@
     wire       snap_req_sync;
     wire       snap_clk;
     reg        ack;
-    reg [41:0] data;
+    reg [STATUS_WIDTH-1:0] data;
 
     ubc_sync u_snap_sync (
       .clk   (clk),
@@ -138,7 +139,7 @@
     assign st_data = data;
   end else begin : no_snapshot
     assign st_ack = 1'b0;
-    assign st_data = 42'd0;
+    assign st_data = {STATUS_WIDTH{1'b0}};
   end
 endgenerate
 
diff -ruN a/rtl/ubc_ring_node.v b/rtl/ubc_ring_node.v
--- a/rtl/ubc_ring_node.v
+++ b/rtl/ubc_ring_node.v
@@ -11,7 +11,8 @@
   parameter [16*REGS-1:0] DEFAULTS = {16'h7FF0, 16'h6462},
   parameter [REGS-1:0] WRITE_ONLY = {REGS{1'b0}},
   parameter TOP = 0,
-  parameter ADDR_WIDTH = (REGS > 2) ? 2 : 1
+  parameter ADDR_WIDTH = (REGS > 2) ? 2 : 1,
+  parameter STATUS_WIDTH = 42
 ) (
   input                       clk,
   input                       rst_n,
@@ -33,7 +34,7 @@
   output                      st_req,
   /* verilator lint_off UNUSEDSIGNAL */
   input                       st_ack,
-  input      [41:0]           st_data,
+  input      [STATUS_WIDTH-1:0] st_data,
   input                       pair_off,
   /* verilator lint_on UNUSEDSIGNAL */
   output                      ring_pair_off
@@ -188,7 +189,7 @@
     wire       pair_off_sync;
     wire       snap_ack_sync;
     wire       snap_clk;
-    reg [41:0] snap;
+    reg [STATUS_WIDTH-1:0] snap;
     reg        request;
     reg        pair_off_q;
 
@@ -215,7 +216,7 @@
 
     always @(posedge snap_clk or negedge rst_n) begin
       if (!rst_n)
-        snap <= 42'd0;
+        snap <= {STATUS_WIDTH{1'b0}};
       else
         snap <= st_data;
     end
@@ -237,9 +238,13 @@
 
     // The snapshot stops while clk_dsp is in reset, so an incomplete copy
     // shows the reset values instead of the last snapshot.
-    wire [41:0] shown = incomplete ? 42'd0 : snap;
+    wire [STATUS_WIDTH-1:0] shown = incomplete ? {STATUS_WIDTH{1'b0}} : snap;
+    // Bit 42 of the snapshot, where there is one, is STATUS bit 11.
+    /* verilator lint_off UNUSEDSIGNAL */
+    wire [63:0] shown_wide = {{(64-STATUS_WIDTH){1'b0}}, shown};
+    /* verilator lint_on UNUSEDSIGNAL */
 
-    assign status_words[15:0] = {5'b00000, shown[9:0], incomplete};
+    assign status_words[15:0] = {4'b0000, shown_wide[42], shown[9:0], incomplete};
     assign status_words[31:16] = shown[25:10];
     assign status_words[47:32] = shown[41:26];
   end else begin : branch_status_word
diff -ruN a/rtl/ubc_start_monitor.v b/rtl/ubc_start_monitor.v
--- a/rtl/ubc_start_monitor.v
+++ b/rtl/ubc_start_monitor.v
@@ -0,0 +1,44 @@
+// Start-bound monitor. The sample stream may start at most LIMIT subchannels
+// in any WINDOW consecutive clk_dsp cycles. A start is stream 0's
+// position-0 event at the sample input (a symbol start, or position 0 of a
+// subchannel after a full one), counted whether or not a frame plays. The
+// flag is set in the cycle of a start that is the (LIMIT+1)th within WINDOW
+// cycles, that is, when the history of the last WINDOW-1 cycles already
+// holds LIMIT starts. It is sticky: a clear in the cycle of a set leaves it
+// set. The reset clears the flag and the history.
+
+module ubc_start_monitor #(
+    parameter WINDOW = 12,
+    parameter LIMIT = 4
+) (
+    input      clk,
+    input      rst_n,
+    input      start,
+    input      clear,
+    output reg flag
+);
+
+    // starts of the last WINDOW-1 cycles, the latest in bit 0
+    reg [WINDOW-2:0] history;
+    reg [4:0] count;
+    integer k;
+
+    always @* begin
+        count = 5'd0;
+        for (k = 0; k < WINDOW - 1; k = k + 1)
+            count = count + {4'd0, history[k]};
+    end
+
+    wire over = start & (count >= LIMIT[4:0]);
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            history <= {(WINDOW-1){1'b0}};
+            flag <= 1'b0;
+        end else begin
+            history <= {history[WINDOW-3:0], start};
+            flag <= over | (flag & !clear);
+        end
+    end
+
+endmodule
diff -ruN a/rtl/ubc_top.v b/rtl/ubc_top.v
--- a/rtl/ubc_top.v
+++ b/rtl/ubc_top.v
@@ -83,8 +83,8 @@
     wire        top_cfg_ack;
     wire        status_req;
     wire        status_ack;
-    wire [41:0] status_data;
-    wire [41:0] status;
+    wire [42:0] status_data;
+    wire [42:0] status;
 
     wire        pair_on = cfg_regs[0];
     wire [15:0] power_floor = cfg_regs[31:16];
@@ -93,11 +93,13 @@
     wire        align_clear = flag_write & cfg_regs[34];
     wire        drop_clear = flag_write & cfg_regs[35];
     wire        grant_error_clear = flag_write & cfg_regs[36];
+    wire        start_bound_clear = flag_write & cfg_regs[43];
 
     ubc_cfg_sink #(
         .REGS(3),
         .DEFAULTS(48'h0000_0001_0000),
-        .SNAPSHOT(1)
+        .SNAPSHOT(1),
+        .STATUS_WIDTH(43)
     ) u_cfg_sink (
         .clk(clk_dsp),
         .rst_n(rst_dsp_sync_n),
@@ -548,7 +550,21 @@
         .drop_count(drop_count)
     );
 
-    assign status = {frame_count, drop_count, playing, combine_mask, pair_off, grant_error, drop, align_error, underrun};
+    // Start bound of the sample stream: STATUS bit 11, FLAG_CLEAR bit 11
+    wire start_bound;
+
+    ubc_start_monitor #(
+        .WINDOW(12),
+        .LIMIT(4)
+    ) u_start_monitor (
+        .clk(clk_dsp),
+        .rst_n(rst_dsp_sync_n),
+        .start(port_first),
+        .clear(start_bound_clear),
+        .flag(start_bound)
+    );
+
+    assign status = {start_bound, frame_count, drop_count, playing, combine_mask, pair_off, grant_error, drop, align_error, underrun};
 
     // Ring, top station first
     wire [7:0] ring4_data;
@@ -571,7 +587,8 @@
         .REGS(3),
         .DEFAULTS(48'h0000_0001_0000),
         .WRITE_ONLY(3'b100),
-        .TOP(1)
+        .TOP(1),
+        .STATUS_WIDTH(43)
     ) u_ring4 (
         .clk(clk_ring),
         .rst_n(rst_ring_sync_n),
