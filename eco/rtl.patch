--- a/rtl/hist_ahb_regs.v
+++ b/rtl/hist_ahb_regs.v
@@ -28,13 +28,14 @@
     input  wire                                    core_rst_n,
     input  wire                                    core_ready,
     input  wire [31:0]                             read_data,
-    output wire [CHANNELS*(16*HYPOTHESES+19)-1:0]  applied
+    output wire [CHANNELS*(16*HYPOTHESES+19)-1:0]  applied,
+    output reg  [CHANNELS-1:0]                     enable_applied
 );
 
     localparam RATE_BITS     = 16 * HYPOTHESES;
     localparam SETTINGS_BITS = RATE_BITS + 19;
 
-    localparam [31:0] ID_VALUE   = 32'h5A48_0800 + HYPOTHESES;
+    localparam [31:0] ID_VALUE   = 32'h5A48_0810 + HYPOTHESES;
     localparam [15:0] SEED_RESET = 16'hACE1;
 
     localparam COMMAND_APPLY    = 2'd0;
@@ -322,6 +323,44 @@
         end
     endgenerate
 
+    // Channel enable
+    // The applied enables take the applied set's gate enable, so they load
+    // and reset with the rest of the set and are held while req is high.
+    wire                data_enable = (data_address == 10'h004);
+    reg  [CHANNELS-1:0] enable_staging;
+    wire                enable_staging_clk;
+    wire                enable_applied_clk;
+
+    hist_clock_gate u_enable_staging_gate (
+        .clk        (HCLK),
+        .enable     (~HRESETn | (write_commit & data_enable)),
+        .test_enable(scan_en),
+        .gated_clk  (enable_staging_clk)
+    );
+
+    always @(posedge enable_staging_clk) begin
+        if (!HRESETn) begin
+            enable_staging <= {CHANNELS{1'b1}};
+        end else begin
+            enable_staging <= HWDATA[CHANNELS-1:0];
+        end
+    end
+
+    hist_clock_gate u_enable_applied_gate (
+        .clk        (HCLK),
+        .enable     (applied_enable),
+        .test_enable(scan_en),
+        .gated_clk  (enable_applied_clk)
+    );
+
+    always @(posedge enable_applied_clk) begin
+        if (!HRESETn) begin
+            enable_applied <= {CHANNELS{1'b1}};
+        end else begin
+            enable_applied <= enable_staging;
+        end
+    end
+
     // Register read
     wire [SETTINGS_BITS-1:0] selected = staging[SETTINGS_BITS*data_channel +: SETTINGS_BITS];
     reg  [31:0]              register_value;
@@ -345,6 +384,8 @@
             register_value = ID_VALUE;
         end else if (data_address == 10'h001) begin
             register_value[2:0] = {ready_synced, core_in_reset, req | ack_synced};
+        end else if (data_enable) begin
+            register_value[CHANNELS-1:0] = enable_staging;
         end
     end
 
--- a/rtl/hist_collector.v
+++ b/rtl/hist_collector.v
@@ -10,6 +10,8 @@
     input  wire                   rst_n,
     input  wire [CHANNELS-1:0]    stage_rst_n,
     input  wire                   scan_en,
+    input  wire                   rate_load,
+    input  wire [CHANNELS-1:0]    enable_applied,
     input  wire [CHANNELS-1:0]    rec_valid,
     input  wire [60*CHANNELS-1:0] rec_data,
     input  wire                   stat_snap,
@@ -43,6 +45,19 @@
             wire        upstream_valid;
             wire [63:0] upstream_data;
             wire [59:0] record = rec_data[60*c +: 60];
+            reg         enable_active;
+            wire        take = rec_valid[c] & enable_active;
+
+            // Active enable
+            // enable_applied comes straight from HCLK registers. It is held
+            // while req is high, so it has settled whenever rate_load is.
+            always @(posedge core_clk) begin
+                if (!stage_rst_n[c]) begin
+                    enable_active <= 1'b1;
+                end else if (rate_load) begin
+                    enable_active <= enable_applied[c];
+                end
+            end
 
             if (c == CHANNELS - 1) begin : gen_last
                 assign upstream_valid = 1'b0;
@@ -54,7 +69,7 @@
 
                 assign upstream_valid   = stage_valid[c+1];
                 assign upstream_data    = stage_data[64*(c+1) +: 64];
-                assign collision[c]     = rec_valid[c] & upstream_valid;
+                assign collision[c]     = take & upstream_valid;
                 assign upstream_channel = {{(CHANNELS-1){1'b0}}, 1'b1} << upstream_data[63:61];
 
                 // Drop register
@@ -77,12 +92,12 @@
                 if (!stage_rst_n[c]) begin
                     valid <= 1'b0;
                 end else begin
-                    valid <= rec_valid[c] | upstream_valid;
+                    valid <= take | upstream_valid;
                 end
             end
 
             always @(posedge core_clk) begin
-                if (rec_valid[c]) begin
+                if (take) begin
                     data <= {CHANNEL_NUMBER, record[59:1], collision_flag[c], record[0]};
                 end else begin
                     data <= upstream_data;
@@ -147,6 +162,8 @@
             end
 
             // Collision flag
+            // The flag clears on rec_valid, not on take, because a record that
+            // the enable drops must clear it too.
             always @(posedge core_clk) begin
                 if (!stage_rst_n[c]) begin
                     flag <= 1'b0;
--- a/rtl/zander_hist.v
+++ b/rtl/zander_hist.v
@@ -60,6 +60,7 @@
     wire                              all_ready;
     wire [31:0]                       read_data;
     wire [CHANNELS*SETTINGS_BITS-1:0] applied;
+    wire [CHANNELS-1:0]               enable_applied;
 
     hist_ahb_regs #(
         .CHANNELS  (CHANNELS),
@@ -86,7 +87,8 @@
         .core_rst_n     (logic_rst_n),
         .core_ready     (all_ready),
         .read_data      (read_data),
-        .applied        (applied)
+        .applied        (applied),
+        .enable_applied (enable_applied)
     );
 
     // Core control
@@ -202,6 +204,8 @@
         .rst_n             (logic_rst_n),
         .stage_rst_n       (collector_rst_n),
         .scan_en           (scan_en),
+        .rate_load         (rate_load),
+        .enable_applied    (enable_applied),
         .rec_valid         (rec_valid),
         .rec_data          (rec_data),
         .stat_snap         (stat_snap),
