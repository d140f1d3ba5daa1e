--- a/rtl/rtu_apb.sv
+++ b/rtl/rtu_apb.sv
@@ -27,6 +27,7 @@
   logic       is_reg;
   logic       is_win;
   logic       is_ped;
+  logic       is_mask;
   logic       mapped;
   logic       refuse;
 
@@ -34,7 +35,8 @@
   assign is_reg = paddr[15:5] == '0 && paddr[4:2] <= 3'd6;
   assign is_win = paddr[15:12] == 4'h1 && window < 10'(8 * PHI_ROWS);
   assign is_ped = paddr[15:13] == 3'b100;
-  assign mapped = paddr[1:0] == 2'b00 && (is_reg || is_win || is_ped);
+  assign is_mask = paddr[15:4] == 12'h002;
+  assign mapped = paddr[1:0] == 2'b00 && (is_reg || is_win || is_ped || is_mask);
   assign refuse = !mapped || (is_ped && run) || !core_ready;
 
   // TRANSFER STATE
--- a/rtl/rtu_pedestal.sv
+++ b/rtl/rtu_pedestal.sv
@@ -10,12 +10,16 @@
   input  logic                                keep,
   input  logic                                locked,
   input  logic                                first,
+  input  logic [1:0]                          beat,
   input  logic                                apb_access,
   input  logic                                apb_write,
   input  logic [1:0]                          apb_memory,
   input  logic [7:0]                          apb_addr,
   input  logic                                apb_half,
   input  logic [31:0]                         apb_wdata,
+  input  logic                                mask_write,
+  input  logic [1:0]                          mask_select,
+  output logic [31:0]                         mask_rdata,
   output logic [TILES-1:0][63:0]              word,
   output logic                                tile_valid,
   output logic                                tile_first,
@@ -71,6 +75,31 @@
     );
   end
 
+  // TOWER MASK
+  logic [TILES-1:0][TILE_LANES-1:0] lane_keep;
+
+  rtu_tower_mask u_tower_mask (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .write    (mask_write),
+    .select   (mask_select),
+    .wdata    (apb_wdata),
+    .beat     (beat),
+    .lane_keep(lane_keep),
+    .rdata    (mask_rdata)
+  );
+
+  // A masked tower's sample is cleared on its way into the second delay, so
+  // that the subtract and clamp stage stays as it is.
+  logic [SMP_DATA_W-1:0] data_kept;
+
+  for (genvar k = 0; k < TILES; k++) begin : g_mask
+    for (genvar l = 0; l < TILE_LANES; l++) begin : g_lane
+      assign data_kept[(k * TILE_LANES + l) * SAMPLE_W +: SAMPLE_W] =
+        data_delay[0][(k * TILE_LANES + l) * SAMPLE_W +: SAMPLE_W] & {SAMPLE_W{lane_keep[k][l]}};
+    end
+  end
+
   // READ DATA AND SAMPLE DELAY
   logic [SMP_DATA_W-1:0] data_delay [2];
   logic [1:0]            keep_delay;
@@ -88,7 +117,7 @@
     end else begin
       word <= dout;
       data_delay[0] <= data;
-      data_delay[1] <= data_delay[0];
+      data_delay[1] <= data_kept;
       keep_delay <= {keep_delay[0], keep};
       locked_delay <= {locked_delay[0], locked};
       first_delay <= {first_delay[0], first};
--- a/rtl/rtu_region.sv
+++ b/rtl/rtu_region.sv
@@ -127,6 +127,9 @@
   logic                       phase_err;
   logic [TILES-1:0]           tile_nbr_err;
   logic                       overlap;
+  logic                       mask_write;
+  logic [1:0]                 mask_select;
+  (* keep *) logic [31:0]     mask_rdata;    // runs from the north band to the read data flops
 
   rtu_apb u_apb (
     .pclk       (pclk),
@@ -180,7 +183,10 @@
     .ped_addr   (ped_addr),
     .ped_half   (ped_half),
     .ped_wdata  (ped_wdata),
-    .ped_word   (ped_word)
+    .ped_word   (ped_word),
+    .mask_write (mask_write),
+    .mask_select(mask_select),
+    .mask_rdata (mask_rdata)
   );
 
   // SAMPLE INPUT AND PEDESTALS
@@ -228,12 +234,16 @@
     .keep      (input_keep),
     .locked    (locked),
     .first     (input_first),
+    .beat      (input_beat),
     .apb_access(ped_access),
     .apb_write (ped_write),
     .apb_memory(ped_memory),
     .apb_addr  (ped_addr),
     .apb_half  (ped_half),
     .apb_wdata (ped_wdata),
+    .mask_write(mask_write),
+    .mask_select(mask_select),
+    .mask_rdata(mask_rdata),
     .word      (ped_word),
     .tile_valid(tile_smp_valid),
     .tile_first(tile_smp_first),
--- a/rtl/rtu_regs.sv
+++ b/rtl/rtu_regs.sv
@@ -32,7 +32,10 @@
   output logic [7:0]                        ped_addr,
   output logic                              ped_half,
   output logic [31:0]                       ped_wdata,
-  input  logic [TILES-1:0][63:0]            ped_word
+  input  logic [TILES-1:0][63:0]            ped_word,
+  output logic                              mask_write,
+  output logic [1:0]                        mask_select,
+  input  logic [31:0]                       mask_rdata
 );
 
   localparam logic [2:0] ID = 3'd0;
@@ -52,6 +55,7 @@
   logic       is_reg;
   logic       is_win;
   logic       is_ped;
+  logic       is_mask;
 
   assign index = hold_addr[4:2];
   assign window = hold_addr[11:2];
@@ -60,6 +64,7 @@
   assign is_reg = hold_addr[15:5] == '0 && index <= XING;
   assign is_win = hold_addr[15:12] == 4'h1 && window < 10'(8 * PHI_ROWS);
   assign is_ped = hold_addr[15:13] == 3'b100;
+  assign is_mask = hold_addr[15:4] == 12'h002;
 
   // ACCESS
   logic       busy;
@@ -89,6 +94,17 @@
   assign ped_half = hold_addr[2];
   assign ped_wdata = hold_wdata;
 
+  // The tower mask is written while running, so its strobe does not pass
+  // the pedestal guard. Its data come on the pedestal write data lines.
+  assign mask_write = start && hold_write && is_mask;
+  assign mask_select = hold_addr[3:2];
+
+  // Mask reads join the read data flops through a gate of their own, so
+  // that the release's read path keeps its cells.
+  (* keep *) logic [31:0] mask_read;
+
+  assign mask_read = (start && is_mask && !hold_write) ? mask_rdata : '0;
+
   // REGISTER READ
   logic [3:1]  status;
   logic [31:0] reg_value;
@@ -136,8 +152,8 @@
         count <= 2'd3;
       end else if (start) begin
         acknowledge <= 1'b1;
-        rdata <= (is_reg && !hold_write) ? reg_value : '0;
-        err <= !(is_reg || is_ped) || (is_ped && !ped_free) || (is_reg && hold_write && index == LATENCY && !latency_ok);
+        rdata <= ((is_reg && !hold_write) ? reg_value : '0) | mask_read;
+        err <= !(is_reg || is_ped || is_mask) || (is_ped && !ped_free) || (is_reg && hold_write && index == LATENCY && !latency_ok);
       end else if (busy) begin
         count <= count - 2'd1;
         if (count == 2'd1) begin
--- a/rtl/rtu_tower_mask.sv
+++ b/rtl/rtu_tower_mask.sv
@@ -0,0 +1,50 @@
+// Tower mask registers, with the mask of each beat's lanes and the register read-back.
+module rtu_tower_mask
+  import rtu_pkg::*;
+(
+  input  logic                             clk,
+  input  logic                             rst_n,
+  input  logic                             write,
+  input  logic [1:0]                       select,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [31:0]                      wdata,      // bits 2R to 31 are reserved
+  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [1:0]                       beat,       // beat in the input register
+  output logic [TILES-1:0][TILE_LANES-1:0] lane_keep,  // beat in the first sample delay
+  output logic [31:0]                      rdata
+);
+
+  localparam int MASK_W = 4 * TILE_LANES;
+
+  // REGISTERS
+  logic [TILES-1:0][MASK_W-1:0] mask;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mask <= '0;
+    end else begin
+      for (int k = 0; k < TILES; k++) begin
+        if (write && select == 2'(k)) begin
+          mask[k] <= wdata[MASK_W-1:0];
+        end
+      end
+    end
+  end
+
+  // LANES OF THE BEAT
+  // The mask of the beat in the input register is taken one stage ahead, so
+  // that it lines up with the first sample delay.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lane_keep <= '1;
+    end else begin
+      for (int k = 0; k < TILES; k++) begin
+        lane_keep[k] <= ~mask[k][beat * TILE_LANES +: TILE_LANES];
+      end
+    end
+  end
+
+  // READ-BACK
+  assign rdata = 32'(mask[select]);
+
+endmodule
