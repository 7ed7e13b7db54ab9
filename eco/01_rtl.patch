diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 07:20:44.173490279 +0000
+++ b/design.json	2026-12-23 07:20:44.242932586 +0000
@@ -20,6 +20,7 @@
     "rtl/aaf_coef_gen.sv",
     "rtl/aaf_vertical.sv",
     "rtl/aaf_horizontal.sv",
+    "rtl/aaf_legal_clip.sv",
     "rtl/aaf_normalize.sv",
     "rtl/aaf_pixel_out.sv",
     "rtl/aaf.sv"
diff -ruN a/rtl/aaf.sv b/rtl/aaf.sv
--- a/rtl/aaf.sv	2026-12-23 07:20:44.184289708 +0000
+++ b/rtl/aaf.sv	2026-12-23 07:20:44.243278221 +0000
@@ -112,6 +112,7 @@
   logic [27:0]          kern_wdata;
   logic [13:0]          kern_k0;
   logic                 kern_enable;
+  logic                 kern_legal;
   logic                 gen_busy;
 
   // Column stream
@@ -181,7 +182,8 @@
     .kern_addr     (kern_addr),
     .kern_wdata    (kern_wdata),
     .kern_k0       (kern_k0),
-    .kern_enable   (kern_enable)
+    .kern_enable   (kern_enable),
+    .kern_legal    (kern_legal)
   );
 
   logic        store_ready;
@@ -445,6 +447,7 @@
     .clk              (clk),
     .port_rst         (core_port_rst),
     .rst              (core_rst),
+    .kern_legal       (kern_legal),
     .col_valid        (col_valid),
     .norm_valid       (norm_valid),
     .norm_y           (norm_y),
diff -ruN a/rtl/aaf_config.sv b/rtl/aaf_config.sv
--- a/rtl/aaf_config.sv	2026-12-23 07:20:44.195100776 +0000
+++ b/rtl/aaf_config.sv	2026-12-23 07:20:44.243577524 +0000
@@ -22,7 +22,8 @@
   output logic [5:0]  kern_addr,
   output logic [27:0] kern_wdata,
   output logic [13:0] kern_k0,
-  output logic        kern_enable
+  output logic        kern_enable,
+  output logic        kern_legal
 );
 
   localparam logic [6:0] ADDR_WIDTH   = 7'h00;
@@ -148,6 +149,7 @@
       width_pairs   <= 11'd1920;
       config_height <= 12'd2160;
       kern_enable   <= 1'b0;
+      kern_legal    <= 1'b0;
       kernel_index  <= 6'd0;
       prev_sample   <= 14'd0;
       kern_k0       <= 14'd0;
@@ -155,7 +157,12 @@
       case (address)
         ADDR_WIDTH:   width_pairs   <= width_clamped;
         ADDR_HEIGHT:  config_height <= height_clamped;
-        ADDR_CONTROL: kern_enable   <= data[0];
+        ADDR_CONTROL: begin
+          kern_enable <= data[0];
+          // Bit 1 acts only while bit 0 is set, and one write carries
+          // both, so the register holds the two together
+          kern_legal  <= data[1] & data[0];
+        end
         ADDR_INDEX:   kernel_index  <= data[5:0];
         ADDR_DATA: begin
           kernel_index <= kernel_index + 6'd1;
diff -ruN a/rtl/aaf_legal_clip.sv b/rtl/aaf_legal_clip.sv
--- a/rtl/aaf_legal_clip.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/aaf_legal_clip.sv	2026-12-23 07:20:44.243822234 +0000
@@ -0,0 +1,24 @@
+// ----------------------------------------------------------------------------
+// aaf_legal_clip.sv  Clip of an output code to the legal range
+// ----------------------------------------------------------------------------
+
+module aaf_legal_clip (
+  input  logic [9:0] code,
+  input  logic       legal_range,
+  output logic [9:0] clipped
+);
+
+  localparam logic [9:0] LEGAL_LOW  = 10'd4;
+  localparam logic [9:0] LEGAL_HIGH = 10'd1019;
+
+  always_comb begin
+    if (legal_range & (code < LEGAL_LOW)) begin
+      clipped = LEGAL_LOW;
+    end else if (legal_range & (code > LEGAL_HIGH)) begin
+      clipped = LEGAL_HIGH;
+    end else begin
+      clipped = code;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/aaf_pixel_out.sv b/rtl/aaf_pixel_out.sv
--- a/rtl/aaf_pixel_out.sv	2026-12-23 07:20:44.212521887 +0000
+++ b/rtl/aaf_pixel_out.sv	2026-12-23 07:20:44.244028098 +0000
@@ -9,6 +9,8 @@
   input  logic        port_rst,
   input  logic        rst,
 
+  input  logic        kern_legal,
+
   input  logic        col_valid,
 
   input  logic        norm_valid,
@@ -50,9 +52,25 @@
   logic               pop;
   logic [21:0]        incoming;
 
+  // Codes are held to the legal range as they enter the FIFO
+  logic [9:0]         legal_y;
+  logic [9:0]         legal_c;
+
+  aaf_legal_clip u_legal_y (
+    .code          (norm_y),
+    .legal_range   (kern_legal),
+    .clipped       (legal_y)
+  );
+
+  aaf_legal_clip u_legal_c (
+    .code          (norm_c),
+    .legal_range   (kern_legal),
+    .clipped       (legal_c)
+  );
+
   // m_axis_tready arrives late in the clock, so every update below is worked
   // out for both values of take and only selected by it at the end.
-  assign incoming  = {norm_frame_first, norm_last, norm_c, norm_y};
+  assign incoming  = {norm_frame_first, norm_last, legal_c, legal_y};
   assign stored    = (count != '0);
   assign take      = ~rst & (~m_axis_tvalid | m_axis_tready);
   assign beat_done = m_axis_tvalid & m_axis_tready;
diff -ruN a/tests/unit/filter_chain_tb.sv b/tests/unit/filter_chain_tb.sv
--- a/tests/unit/filter_chain_tb.sv	2026-12-23 07:20:44.223621050 +0000
+++ b/tests/unit/filter_chain_tb.sv	2026-12-23 07:20:44.244315868 +0000
@@ -72,7 +72,7 @@
   aaf_vertical u_vertical (.*);
   aaf_horizontal #(.LUMA_TAPS(LUMA_TAPS)) u_horizontal (.scan_en(1'b0), .*);
   aaf_normalize u_normalize (.*);
-  aaf_pixel_out #(.DEPTH(DEPTH)) u_pixel_out (.*);
+  aaf_pixel_out #(.DEPTH(DEPTH)) u_pixel_out (.kern_legal(1'b0), .*);
 
   // --------------------------------------------------------------------------
   // Reference arithmetic
diff -ruN a/tests/unit/filter_run.sh b/tests/unit/filter_run.sh
--- a/tests/unit/filter_run.sh	2026-12-23 07:20:44.234466240 +0000
+++ b/tests/unit/filter_run.sh	2026-12-23 07:20:44.244590705 +0000
@@ -11,8 +11,8 @@
 mkdir -p "$work"
 
 options=(--binary --timing -j 4 -O2 --assert -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique)
-chain=("$rtl/aaf_vertical.sv" "$rtl/aaf_horizontal.sv" "$rtl/aaf_normalize.sv" "$rtl/aaf_pixel_out.sv"
-       "$rtl/aaf_clock_gate.sv" "$root/models/ICGx2_ASAP7_75t_L.sv")
+chain=("$rtl/aaf_vertical.sv" "$rtl/aaf_horizontal.sv" "$rtl/aaf_legal_clip.sv" "$rtl/aaf_normalize.sv"
+       "$rtl/aaf_pixel_out.sv" "$rtl/aaf_clock_gate.sv" "$root/models/ICGx2_ASAP7_75t_L.sv")
 
 passed=0
 failed=0
