diff --git a/rtl/gyongyos_ibc.sv b/rtl/gyongyos_ibc.sv
index 2d7a102..f42d24b 100644
--- a/rtl/gyongyos_ibc.sv
+++ b/rtl/gyongyos_ibc.sv
@@ -78,6 +78,8 @@ module gyongyos_ibc
   logic    shadow_valid;
   status_t status_axil;
   status_t status_core;
+  counts_t counts;
+  load_t   load;
 
   ibc_axil_regs #(
     .LANES(LANES)
@@ -339,6 +341,8 @@ module gyongyos_ibc
   logic                        cand_first;
   logic                        cand_last;
   logic                        res_pop;
+  logic                        ctu_start;
+  logic                        reading;
 
   ibc_seq #(
     .LANES(LANES)
@@ -350,6 +354,8 @@ module gyongyos_ibc
     .head      (head),
     .pop       (pop),
     .new_ctu   (new_ctu),
+    .ctu_start (ctu_start),
+    .active    (reading),
     .nb_ready  (nb_ready),
     .cur_load  (cur_load),
     .shadow    (shadow),
@@ -468,7 +474,20 @@ module gyongyos_ibc
     .res_pop    (res_pop),
     .row_dropped(row_dropped),
     .ctu_discard(ctu_discard),
-    .status     (status_core)
+    .status     (counts)
   );
 
+  // SEARCH LOAD
+  ibc_load_count u_load_count (
+    .clk      (clk),
+    .rst      (rst),
+    .scan_en  (scan_en),
+    .reading  (reading),
+    .rd_fire  (rd_fire),
+    .ctu_start(ctu_start),
+    .load     (load)
+  );
+
+  assign status_core = {load, counts};
+
 endmodule
diff --git a/rtl/ibc_axil_regs.sv b/rtl/ibc_axil_regs.sv
index 1fc3e6d..02f52c0 100644
--- a/rtl/ibc_axil_regs.sv
+++ b/rtl/ibc_axil_regs.sv
@@ -45,11 +45,12 @@ module ibc_axil_regs
   localparam logic [5:0] ADDR_TILE_COL1 = 6'h06;
   localparam logic [5:0] ADDR_STAT_BLOCKS = 6'h07;
   localparam logic [5:0] ADDR_STAT_DROPS = 6'h08;
+  localparam logic [5:0] ADDR_STAT_LOAD = 6'h09;
 
-  localparam logic [31:0] ID_VALUE = {16'h1BC0, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h1BC0, 8'h02, 8'(LANES)};
 
   function automatic logic mapped(input logic [5:0] index);
-    mapped = index <= ADDR_STAT_DROPS;
+    mapped = index <= ADDR_STAT_LOAD;
   endfunction
 
   logic        aw_held;
@@ -74,6 +75,7 @@ module ibc_axil_regs
   logic [31:0] pic_size_word;
   logic [31:0] stat_blocks_word;
   logic [31:0] stat_drops_word;
+  logic [31:0] stat_load_word;
 
   assign mode_word = {30'd0, regs.left_en, regs.rate_en};
   assign win_pos_word = {16'd0, regs.win_y, regs.win_x};
@@ -81,6 +83,7 @@ module ibc_axil_regs
   assign pic_size_word = {3'd0, regs.pic_h, 3'd0, regs.pic_w};
   assign stat_blocks_word = {16'd0, status.blocks_done};
   assign stat_drops_word = {status.ctus_discarded, status.rows_dropped};
+  assign stat_load_word = {status.load.held, status.load.busy};
 
   // WRITE CHANNELS
   assign axil_awready = ~aw_held & ~axil_rst;
@@ -190,6 +193,7 @@ module ibc_axil_regs
       ADDR_TILE_COL1: read_word = regs.tile_col[63:32];
       ADDR_STAT_BLOCKS: read_word = stat_blocks_word;
       ADDR_STAT_DROPS: read_word = stat_drops_word;
+      ADDR_STAT_LOAD: read_word = stat_load_word;
       default: read_word = 32'd0;
     endcase
   end
diff --git a/rtl/ibc_load_count.sv b/rtl/ibc_load_count.sv
new file mode 100644
index 0000000..5acb025
--- /dev/null
+++ b/rtl/ibc_load_count.sv
@@ -0,0 +1,62 @@
+// Reference read cycles of the current CTU and the figures of the last completed one.
+module ibc_load_count
+  import ibc_pkg::*;
+(
+  input  logic  clk,
+  input  logic  rst,
+  input  logic  scan_en,
+  input  logic  reading,      // a block's reads are in progress
+  input  logic  rd_fire,      // the read of this cycle is presented
+  input  logic  ctu_start,    // a new CTU's first block starts
+  output load_t load
+);
+
+  logic [15:0] busy;
+  logic [15:0] held;
+  logic [15:0] busy_next;
+  logic [15:0] held_next;
+  logic        count_clk;
+  logic        load_clk;
+
+  // RUNNING COUNTS
+  // Each count stops at 0xFFFF.
+  assign busy_next = busy + 16'(reading && busy != 16'hFFFF);
+  assign held_next = held + 16'(reading && !rd_fire && held != 16'hFFFF);
+
+  ibc_clock_gate u_count_gate (
+    .clk    (clk),
+    .en     (rst || reading || ctu_start),
+    .test_en(scan_en),
+    .gclk   (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    if (rst || ctu_start) begin
+      busy <= 16'd0;
+      held <= 16'd0;
+    end else begin
+      busy <= busy_next;
+      held <= held_next;
+    end
+  end
+
+  // LAST COMPLETED CTU
+  // A CTU can start in the cycle of the previous block's last read, and that cycle still
+  // counts for the CTU that ends, so the figures take the counts' next values.
+  ibc_clock_gate u_load_gate (
+    .clk    (clk),
+    .en     (rst || ctu_start),
+    .test_en(scan_en),
+    .gclk   (load_clk)
+  );
+
+  always_ff @(posedge load_clk) begin
+    if (rst) begin
+      load <= '0;
+    end else begin
+      load.busy <= busy_next;
+      load.held <= held_next;
+    end
+  end
+
+endmodule
diff --git a/rtl/ibc_pkg.sv b/rtl/ibc_pkg.sv
index 51b77db..cbe762f 100644
--- a/rtl/ibc_pkg.sv
+++ b/rtl/ibc_pkg.sv
@@ -46,6 +46,19 @@ package ibc_pkg;
     logic [15:0] ctus_discarded;
     logic [15:0] rows_dropped;
     logic [15:0] blocks_done;
+  } counts_t;
+
+  // SEARCH LOAD OF THE LAST COMPLETED CTU
+  typedef struct packed {
+    logic [15:0] held;       // cycles with the read held for a row write
+    logic [15:0] busy;       // cycles with a block's reads in progress
+  } load_t;
+
+  typedef struct packed {
+    load_t       load;
+    logic [15:0] ctus_discarded;
+    logic [15:0] rows_dropped;
+    logic [15:0] blocks_done;
   } status_t;
 
 endpackage
diff --git a/rtl/ibc_result.sv b/rtl/ibc_result.sv
index 6dd82e5..e33e9c0 100644
--- a/rtl/ibc_result.sv
+++ b/rtl/ibc_result.sv
@@ -19,7 +19,7 @@ module ibc_result
   // status
   input  logic         row_dropped,
   input  logic         ctu_discard,
-  output status_t      status
+  output counts_t      status
 );
 
   logic         offer;          // head register holds a result
diff --git a/rtl/ibc_seq.sv b/rtl/ibc_seq.sv
index 5297799..6f2a812 100644
--- a/rtl/ibc_seq.sv
+++ b/rtl/ibc_seq.sv
@@ -13,6 +13,8 @@ module ibc_seq
   input  cmd_t                   head,
   output logic                   pop,
   output logic                   new_ctu,       // the head starts a new CTU
+  output logic                   ctu_start,     // a new CTU's first block starts
+  output logic                   active,        // a block's reads are in progress
   input  logic                   nb_ready,      // the head's rows are in the next-block register
   output logic                   cur_load,      // lanes take the next-block register
 
@@ -58,7 +60,6 @@ module ibc_seq
   // START
   cfg_t ctu_cfg;
   cfg_t cfg;                 // copy for a block that starts now
-  logic active;              // a block has reads left
   logic [1:0] inflight;      // blocks started whose result has not left
   logic go;
   logic row_end;
@@ -75,6 +76,7 @@ module ibc_seq
   assign results_free = inflight < 2'd2 || res_pop;
   assign go = head_valid && nb_ready && (!active || block_end) && results_free;
   assign pop = go;
+  assign ctu_start = go && new_ctu;
 
   // A CTU that follows its left neighbour keeps the left bitmap.
   always_comb begin
