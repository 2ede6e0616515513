diff -ruN a/rtl/capture.sv b/rtl/capture.sv
--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -9,6 +9,8 @@
   input  logic            snap_valid,
   output logic            snap_ready,
   input  logic            cfg_received,
+  input  logic [3:0]      cfg_threshold,
+  output logic            clip_reject,
   input  logic            fft_busy,
   output logic            grid_active,
   output logic [6:0]      grid_phase,
@@ -23,6 +25,7 @@
   logic         input_valid;
   logic         input_ready;
   logic         beat_last;
+  logic         beat_clip;
   logic [511:0] beat_data;
   logic         beat_valid;
 
@@ -31,6 +34,8 @@
   logic [3:0]   beat_count;
   logic         discarding;
   logic [1:0][3:0] slot_mark;
+  logic [4:0]   clip_count;
+  logic [4:0]   clip_total;
 
   logic         beat_write;
   logic         beat_commit;
@@ -86,6 +91,7 @@
   always_ff @(posedge input_clk) begin
     beat_data <= snap_data;
     beat_last <= snap_last;
+    beat_clip <= snap_clip[0] | snap_clip[1];
   end
 
   always_ff @(posedge clk) begin
@@ -150,12 +156,29 @@
     end
   end
 
-  // slot marks, cleared only by reset
+  // clipped beats of the snapshot being written
+  assign clip_total = clip_count + {4'd0, beat_clip};
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      clip_count <= 5'd0;
+    end else if (beat_valid && beat_to_zero) begin
+      clip_count <= 5'd0;
+    end else if (beat_valid) begin
+      clip_count <= clip_total;
+    end
+  end
+
+  // the threshold is taken at each snapshot's last beat, so a new value
+  // acts from the next snapshot even when every snapshot is rejected
+  assign clip_reject = beat_commit & (clip_total > {1'b0, cfg_threshold});
+
+  // slot marks
   always_ff @(posedge clk) begin
     if (reset) begin
       slot_mark <= '0;
     end else if (beat_commit) begin
-      slot_mark[write_bank][write_count[1:0]] <= 1'b1;
+      slot_mark[write_bank][write_count[1:0]] <= ~clip_reject;
     end
   end
 
diff -ruN a/rtl/cfg_receiver.sv b/rtl/cfg_receiver.sv
--- a/rtl/cfg_receiver.sv
+++ b/rtl/cfg_receiver.sv
@@ -6,11 +6,13 @@
   input  logic [4:0] cfg_hold_k,
   input  logic [7:0] cfg_hold_lo,
   input  logic [7:0] cfg_hold_hi,
+  input  logic [3:0] cfg_hold_threshold,
   output logic       cfg_ack,
   output logic       cfg_received,
   output logic [4:0] cfg_k,
   output logic [7:0] cfg_lo,
-  output logic [7:0] cfg_hi
+  output logic [7:0] cfg_hi,
+  output logic [3:0] cfg_threshold
 );
 
   logic req_seen;
@@ -48,6 +50,7 @@
       cfg_k <= cfg_hold_k;
       cfg_lo <= cfg_hold_lo;
       cfg_hi <= cfg_hold_hi;
+      cfg_threshold <= cfg_hold_threshold;
     end
   end
 
diff -ruN a/rtl/cfg_sender.sv b/rtl/cfg_sender.sv
--- a/rtl/cfg_sender.sv
+++ b/rtl/cfg_sender.sv
@@ -6,11 +6,13 @@
   input  logic [4:0] config_k,
   input  logic [7:0] config_lo,
   input  logic [7:0] config_hi,
+  input  logic [3:0] config_threshold,
   input  logic       cfg_ack,
   output logic       cfg_req,
   output logic [4:0] cfg_hold_k,
   output logic [7:0] cfg_hold_lo,
-  output logic [7:0] cfg_hold_hi
+  output logic [7:0] cfg_hold_hi,
+  output logic [3:0] cfg_hold_threshold
 );
 
   logic ack_seen;
@@ -47,6 +49,7 @@
       cfg_hold_k <= config_k;
       cfg_hold_lo <= config_lo;
       cfg_hold_hi <= config_hi;
+      cfg_hold_threshold <= config_threshold;
     end
   end
 
diff -ruN a/rtl/kinkajou.sv b/rtl/kinkajou.sv
--- a/rtl/kinkajou.sv
+++ b/rtl/kinkajou.sv
@@ -39,6 +39,8 @@
   logic [4:0]      cfg_k;
   logic [7:0]      cfg_lo;
   logic [7:0]      cfg_hi;
+  logic [3:0]      cfg_threshold;
+  logic            clip_reject;
 
   logic            fft_busy;
   logic            grid_active;
@@ -126,6 +128,8 @@
     .snap_valid   (snap_valid),
     .snap_ready   (snap_ready),
     .cfg_received (cfg_received),
+    .cfg_threshold (cfg_threshold),
+    .clip_reject  (clip_reject),
     .fft_busy     (fft_busy),
     .grid_active  (grid_active),
     .grid_phase   (grid_phase),
@@ -245,7 +249,9 @@
     .cfg_k                (cfg_k),
     .cfg_lo               (cfg_lo),
     .cfg_hi               (cfg_hi),
+    .cfg_threshold        (cfg_threshold),
     .status_valid         (status_valid),
+    .clip_reject          (clip_reject),
     .status_period_count  (status_period_count),
     .status_overrun_count (status_overrun_count),
     .status_overrun       (status_overrun),
diff -ruN a/rtl/ring_regs.sv b/rtl/ring_regs.sv
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -13,11 +13,13 @@
   output logic [4:0]  config_k,
   output logic [7:0]  config_lo,
   output logic [7:0]  config_hi,
+  output logic [3:0]  config_threshold,
 
   input  logic        status_update,
   input  logic [31:0] status_period_count,
   input  logic [31:0] status_overrun_count,
   input  logic        status_overrun,
+  input  logic        reject_update,
   input  logic [39:0] status_sig_sum,
   input  logic [39:0] status_noise_sum,
   input  logic [31:0] status_ratio,
@@ -46,7 +48,7 @@
 
   clock_gate u_gate (
     .clk         (clk),
-    .enable      (reset | write_enable | status_update),
+    .enable      (reset | write_enable | status_update | reject_update),
     .test_enable (scan_en),
     .gated_clk   (regs_clk)
   );
@@ -74,16 +76,20 @@
       config_k <= 5'd4;
       config_lo <= 8'h80;
       config_hi <= 8'h7F;
+      config_threshold <= 4'd0;
     end else if (config_write) begin
       config_k <= k_written;
       config_lo <= write_data[15:8];
       config_hi <= write_data[23:16];
+      config_threshold <= write_data[27:24];
     end
   end
 
   // status, sticky overrun wins over its clear
   logic overrun_clear;
   logic overrun_sticky;
+  logic reject_clear;
+  logic reject_sticky;
   logic zero_noise;
   logic no_power;
 
@@ -99,6 +105,18 @@
     end
   end
 
+  assign reject_clear = write_enable && write_address == StatusAddress && write_data[3];
+
+  always_ff @(posedge regs_clk) begin
+    if (reset) begin
+      reject_sticky <= 1'b0;
+    end else if (reject_update) begin
+      reject_sticky <= 1'b1;
+    end else if (reject_clear) begin
+      reject_sticky <= 1'b0;
+    end
+  end
+
   // last period
   logic [31:0] period_count;
   logic [31:0] overrun_count;
@@ -139,8 +157,8 @@
   always_comb begin
     case (read_address)
       IdAddress:           read_data = IdValue;
-      ConfigAddress:       read_data = {8'b0, config_hi, config_lo, 3'b0, config_k};
-      StatusAddress:       read_data = {29'b0, no_power, zero_noise, overrun_sticky};
+      ConfigAddress:       read_data = {4'b0, config_threshold, config_hi, config_lo, 3'b0, config_k};
+      StatusAddress:       read_data = {28'b0, reject_sticky, no_power, zero_noise, overrun_sticky};
       PeriodCountAddress:  read_data = period_count;
       OverrunCountAddress: read_data = overrun_count;
       SignalSumLoAddress:  read_data = sig_sum[31:0];
diff -ruN a/rtl/ring_stop.sv b/rtl/ring_stop.sv
--- a/rtl/ring_stop.sv
+++ b/rtl/ring_stop.sv
@@ -17,8 +17,10 @@
   output logic [4:0]  cfg_k,
   output logic [7:0]  cfg_lo,
   output logic [7:0]  cfg_hi,
+  output logic [3:0]  cfg_threshold,
 
   input  logic        status_valid,
+  input  logic        clip_reject,
   input  logic [31:0] status_period_count,
   input  logic [31:0] status_overrun_count,
   input  logic        status_overrun,
@@ -58,8 +60,11 @@
   logic [4:0]   config_k;
   logic [7:0]   config_lo;
   logic [7:0]   config_hi;
+  logic [3:0]   config_threshold;
   logic         status_update;
   logic [199:0] status_hold;
+  logic         status_hold_reject;
+  logic         status_hold_period;
 
   ring_regs u_regs (
     .clk                  (ring_clk),
@@ -74,10 +79,12 @@
     .config_k             (config_k),
     .config_lo            (config_lo),
     .config_hi            (config_hi),
-    .status_update        (status_update),
+    .config_threshold     (config_threshold),
+    .status_update        (status_update & status_hold_period),
     .status_period_count  (status_hold[31:0]),
     .status_overrun_count (status_hold[63:32]),
     .status_overrun       (status_hold[64]),
+    .reject_update        (status_update & status_hold_reject),
     .status_sig_sum       (status_hold[104:65]),
     .status_noise_sum     (status_hold[144:105]),
     .status_ratio         (status_hold[176:145]),
@@ -94,6 +101,7 @@
   logic [4:0] cfg_hold_k;
   logic [7:0] cfg_hold_lo;
   logic [7:0] cfg_hold_hi;
+  logic [3:0] cfg_hold_threshold;
 
   cfg_sender u_cfg_sender (
     .clk                (ring_clk),
@@ -103,11 +111,13 @@
     .config_k           (config_k),
     .config_lo          (config_lo),
     .config_hi          (config_hi),
+    .config_threshold   (config_threshold),
     .cfg_ack            (cfg_ack),
     .cfg_req            (cfg_req),
     .cfg_hold_k         (cfg_hold_k),
     .cfg_hold_lo        (cfg_hold_lo),
-    .cfg_hold_hi        (cfg_hold_hi)
+    .cfg_hold_hi        (cfg_hold_hi),
+    .cfg_hold_threshold (cfg_hold_threshold)
   );
 
   cfg_receiver u_cfg_receiver (
@@ -118,11 +128,13 @@
     .cfg_hold_k         (cfg_hold_k),
     .cfg_hold_lo        (cfg_hold_lo),
     .cfg_hold_hi        (cfg_hold_hi),
+    .cfg_hold_threshold (cfg_hold_threshold),
     .cfg_ack            (cfg_ack),
     .cfg_received       (cfg_received),
     .cfg_k              (cfg_k),
     .cfg_lo             (cfg_lo),
-    .cfg_hi             (cfg_hi)
+    .cfg_hi             (cfg_hi),
+    .cfg_threshold      (cfg_threshold)
   );
 
   // status crossing
@@ -136,12 +148,15 @@
     .reset              (core_reset),
     .ring_reset_in_core (ring_reset_in_core),
     .status_valid       (status_valid),
+    .clip_reject        (clip_reject),
     .status_word        ({status_hi, status_lo, status_k, status_no_power, status_zero_noise,
                           status_ratio, status_noise_sum, status_sig_sum, status_overrun,
                           status_overrun_count, status_period_count}),
     .status_ack         (status_ack),
     .status_req         (status_req),
-    .status_hold        (status_hold)
+    .status_hold        (status_hold),
+    .status_hold_reject (status_hold_reject),
+    .status_hold_period (status_hold_period)
   );
 
   status_receiver u_status_receiver (
diff -ruN a/rtl/status_sender.sv b/rtl/status_sender.sv
--- a/rtl/status_sender.sv
+++ b/rtl/status_sender.sv
@@ -5,10 +5,13 @@
   input  logic             reset,
   input  logic             ring_reset_in_core,
   input  logic             status_valid,
+  input  logic             clip_reject,
   input  logic [WIDTH-1:0] status_word,
   input  logic             status_ack,
   output logic             status_req,
-  output logic [WIDTH-1:0] status_hold
+  output logic [WIDTH-1:0] status_hold,
+  output logic             status_hold_reject,
+  output logic             status_hold_period
 );
 
   logic ack_seen;
@@ -21,15 +24,20 @@
 
   // a status that finds the handshake busy waits, and the newest one goes
   logic pending;
+  logic reject_pending;
   logic send;
 
-  assign send = (pending | status_valid) & ~status_req & ~ack_seen & ~ring_reset_in_core;
+  // a rejection waits one cycle in reject_pending, so that the capture's decision does not cross
+  // the die into the load enable of the whole held word in the same cycle
+  assign send = (pending | status_valid | reject_pending) & ~status_req & ~ack_seen & ~ring_reset_in_core;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       pending <= 1'b0;
+      reject_pending <= 1'b0;
     end else begin
       pending <= (pending | status_valid) & ~send;
+      reject_pending <= clip_reject | (reject_pending & ~send);
     end
   end
 
@@ -47,6 +55,8 @@
   always_ff @(posedge clk) begin
     if (send && !reset) begin
       status_hold <= status_word;
+      status_hold_reject <= reject_pending;
+      status_hold_period <= pending | status_valid;
     end
   end
 
