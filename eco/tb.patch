diff --git a/tb/gyongyos_ibc_tb.sv b/tb/gyongyos_ibc_tb.sv
index ce14ebe..88dd1ff 100644
--- a/tb/gyongyos_ibc_tb.sv
+++ b/tb/gyongyos_ibc_tb.sv
@@ -8,6 +8,13 @@ package gyongyos_ibc_tb_pkg;
   localparam int CTU_RING   = 8;
   localparam int NEVER      = 32'h3fff_ffff;
 
+  // SEARCH LOAD HISTORY
+  localparam int LOAD_UNKNOWN = 0;    // figures from before the first reset seen
+  localparam int LOAD_RESET   = 1;    // cleared by a core reset
+  localparam int LOAD_FIRST   = 2;    // CTU start with no complete CTU before it
+  localparam int LOAD_CTU     = 3;    // CTU start that takes the figures of the CTU before it
+  localparam int LOAD_SETTLE  = 48;   // clk cycles from a change or a reset to a fixed read
+
   // REGISTER IMAGE
   typedef struct packed {
     logic [31:0] mode;
@@ -263,6 +270,22 @@ package gyongyos_ibc_tb_pkg;
     int rows_dropped;
     int ctus_discarded;
 
+    // search load figures and reset windows
+    int          load_busy;          // sums of the CTU under way
+    int          load_held;
+    int          load_busy_last;     // unsaturated figures taken at the last CTU start
+    int          load_held_last;
+    int          load_at   [$];      // cycle from which each value holds
+    logic [31:0] load_fig  [$];
+    int          load_kind [$];
+    bit          load_seen [$];      // a fixed read returned it
+    int          reset_from [$];     // both domains, in clk cycles
+    int          reset_to   [$];     // NEVER while the reset lasts
+    int          core_window;
+    int          core_entry;         // first cycle of the last core reset
+    int          axil_window;
+    bit          axil_recheck;       // an AXI4-Lite reset ended since the last fixed read
+
     // port check state
     bit prev_res_valid;
     bit prev_res_ready;
@@ -283,6 +306,20 @@ package gyongyos_ibc_tb_pkg;
     int cnt_results;
     int max_offer_latency;     // cycles from a block's last read to its first offer, queue ahead empty
     int offer_seen_for;
+    int cnt_load_reads;
+    int cnt_load_fixed;
+    int cnt_load_unknown;        // reads whose allowed values include figures the bench never knew
+    int cnt_load_ctus;           // CTU starts that take figures
+    int cnt_load_ctus_seen;
+    int cnt_load_missed;
+    int cnt_load_excused;        // missed because a core reset followed within a read's reach
+    int cnt_load_resets_seen;    // core resets whose cleared figures a fixed read returned
+    int cnt_load_axil_seen;      // AXI4-Lite resets followed by a fixed read
+    int cnt_load_busy_sat;       // fixed reads with busy at 0xFFFF
+    int cnt_load_held_sat;
+    int cnt_load_old;            // reads within 48 cycles of a CTU start that returned the old figures
+    int cnt_load_new;            // and those that returned the new ones, where the two differ
+    int cnt_load_cleared;        // core resets that cleared figures other than 0
 
     function new();
       lanes = 4;
@@ -314,6 +351,30 @@ package gyongyos_ibc_tb_pkg;
       cnt_valid_cands = 0;
       cnt_results = 0;
       max_offer_latency = 0;
+      cnt_load_reads = 0;
+      cnt_load_fixed = 0;
+      cnt_load_unknown = 0;
+      cnt_load_ctus = 0;
+      cnt_load_ctus_seen = 0;
+      cnt_load_missed = 0;
+      cnt_load_excused = 0;
+      cnt_load_resets_seen = 0;
+      cnt_load_axil_seen = 0;
+      cnt_load_busy_sat = 0;
+      cnt_load_held_sat = 0;
+      cnt_load_old = 0;
+      cnt_load_new = 0;
+      cnt_load_cleared = 0;
+      load_busy_last = 0;
+      load_held_last = 0;
+      core_window = -1;
+      core_entry = 0;
+      axil_window = -1;
+      axil_recheck = 0;
+      load_at.push_back(0);
+      load_fig.push_back('0);
+      load_kind.push_back(LOAD_UNKNOWN);
+      load_seen.push_back(1'b1);
       reset_core_state();
     endfunction
 
@@ -357,6 +418,8 @@ package gyongyos_ibc_tb_pkg;
       cmd_seen_ready = 0;
       cmd_room_cycles = 0;
       ctu_start_cycles.delete();
+      load_busy = 0;
+      load_held = 0;
     endfunction
 
     // CONFIGURATION
@@ -386,6 +449,174 @@ package gyongyos_ibc_tb_pkg;
         $display("EV %0d CFG %h %h %h %h %h %h", c, r.mode, r.win_pos, r.win_size, r.pic_size, r.tile0, r.tile1);
     endfunction
 
+    // SEARCH LOAD
+    function int load_sat(int value);
+      return value > 65535 ? 65535 : value;
+    endfunction
+
+    function int load_last();
+      return load_at.size() - 1;
+    endfunction
+
+    // A CTU start whose figures no fixed read returned is a miss, unless a core reset came before
+    // a read could be accepted.
+    function void load_change(int c, logic [31:0] value, int kind);
+      int last;
+      last = load_last();
+      if (load_kind[last] == LOAD_CTU && !load_seen[last]) begin
+        if (kind == LOAD_RESET && c < load_at[last] + LOAD_SETTLE + 32)
+          cnt_load_excused++;
+        else begin
+          cnt_load_missed++;
+          $display("NOTE cycle %0d: no fixed STAT_LOAD read returned %h, the figures taken in cycle %0d",
+                   c, load_fig[last], load_at[last]);
+        end
+      end
+      load_at.push_back(c);
+      load_fig.push_back(value);
+      load_kind.push_back(kind);
+      load_seen.push_back(1'b0);
+      if (kind == LOAD_CTU)
+        cnt_load_ctus++;
+    endfunction
+
+    // figures taken at the last CTU start
+    function void load_close();
+      int last;
+      last = load_last();
+      if (load_kind[last] == LOAD_CTU && !load_seen[last]) begin
+        cnt_load_missed++;
+        $display("NOTE cycle %0d: no fixed STAT_LOAD read returned %h, the figures taken in cycle %0d",
+                 cycle, load_fig[last], load_at[last]);
+      end
+    endfunction
+
+    function int load_settled();
+      int settled;
+      settled = load_at[load_last()];
+      foreach (reset_to[i])
+        if (reset_to[i] > settled)
+          settled = reset_to[i];
+      return settled;
+    endfunction
+
+    function bit load_fixed(int c);
+      return load_kind[load_last()] != LOAD_UNKNOWN && c >= load_settled() + LOAD_SETTLE;
+    endfunction
+
+    function bit load_check_due(int c);
+      int last;
+      last = load_last();
+      return (!load_seen[last] || axil_recheck) && load_fixed(c);
+    endfunction
+
+    function bit load_check_pending();
+      return load_kind[load_last()] == LOAD_CTU && !load_seen[load_last()];
+    endfunction
+
+    function bit load_seen_at(int c);
+      for (int i = load_last(); i >= 0; i--)
+        if (load_at[i] == c)
+          return load_seen[i];
+      return 0;
+    endfunction
+
+    // 1 when the figures held value in some cycle from low to high, 2 when part of that span
+    // lies before the first reset that the bench saw, 0 otherwise
+    function int load_held_between(int low, int high, logic [31:0] value);
+      int first;
+      first = -1;
+      for (int i = 0; i <= load_last(); i++)
+        if (load_at[i] <= low)
+          first = i;
+      if (first < 0)
+        return 2;
+      for (int i = first; i <= load_last() && load_at[i] <= high; i++) begin
+        if (load_kind[i] == LOAD_UNKNOWN)
+          return 2;
+        if (load_fig[i] == value)
+          return 1;
+      end
+      return 0;
+    endfunction
+
+    // A read that is not fixed returns figures held in the 48 cycles before it. Within 48 cycles
+    // of a reset it can also return 0, or figures held in the 48 cycles before that reset began.
+    function int load_allowed(int c, logic [31:0] value);
+      int low;
+      bit after_reset;
+      low = c - LOAD_SETTLE;
+      after_reset = 0;
+      foreach (reset_from[i])
+        if (reset_to[i] + LOAD_SETTLE > c && reset_from[i] <= c) begin
+          after_reset = 1;
+          if (reset_from[i] - LOAD_SETTLE < low)
+            low = reset_from[i] - LOAD_SETTLE;
+        end
+      if (after_reset && value == 32'd0)
+        return 1;
+      return load_held_between(low, c, value);
+    endfunction
+
+    // figures held in the 48 cycles before the last core reset began
+    function int load_before_core_reset(logic [31:0] value);
+      return load_held_between(core_entry - LOAD_SETTLE, core_entry - 1, value);
+    endfunction
+
+    // STAT_LOAD read taken in cycle c, 1 when its outcome is fixed
+    function bit load_read(int c, logic [31:0] value);
+      int last;
+      last = load_last();
+      cnt_load_reads++;
+      if (load_fixed(c)) begin
+        cnt_load_fixed++;
+        if (log_on)
+          $display("EV %0d LOAD %h", c, value);
+        if (value != load_fig[last])
+          fail($sformatf("STAT_LOAD read in cycle %0d returned busy %0d held %0d, expected busy %0d held %0d (figures from cycle %0d)",
+                         c, value[15:0], value[31:16], load_fig[last][15:0], load_fig[last][31:16], load_at[last]));
+        if (!load_seen[last] && load_kind[last] == LOAD_CTU)
+          cnt_load_ctus_seen++;
+        if (!load_seen[last] && load_kind[last] == LOAD_RESET)
+          cnt_load_resets_seen++;
+        if (axil_recheck)
+          cnt_load_axil_seen++;
+        if (value[15:0] == 16'hffff)
+          cnt_load_busy_sat++;
+        if (value[31:16] == 16'hffff)
+          cnt_load_held_sat++;
+        load_seen[last] = 1'b1;
+        axil_recheck = 0;
+        return 1;
+      end
+      if (load_kind[last] == LOAD_CTU && load_fig[last] != load_fig[last - 1] && c < load_at[last] + LOAD_SETTLE) begin
+        if (value == load_fig[last])
+          cnt_load_new++;
+        else if (value == load_fig[last - 1])
+          cnt_load_old++;
+      end
+      case (load_allowed(c, value))
+        0: fail($sformatf("STAT_LOAD read in cycle %0d returned busy %0d held %0d, figures that the core did not hold in the cycles allowed",
+                          c, value[15:0], value[31:16]));
+        2: cnt_load_unknown++;
+        default: ;
+      endcase
+      return 0;
+    endfunction
+
+    function void axil_reset_begin(int c);
+      axil_window = reset_from.size();
+      reset_from.push_back(c - 1);
+      reset_to.push_back(NEVER);
+    endfunction
+
+    function void axil_reset_end(int c);
+      if (axil_window >= 0)
+        reset_to[axil_window] = c + 1;
+      axil_window = -1;
+      axil_recheck = 1;
+    endfunction
+
     // GEOMETRY
     function int group_column(int k, int g);
       return (8 * int'(cmd[k][4:2]) + win_x + g * lanes + 64 * rd_slot) & 127;
@@ -487,6 +718,14 @@ package gyongyos_ibc_tb_pkg;
       int tag;
       bit keep_left;
       tag = int'(cmd[k][1:0]);
+      if (ctu_valid) begin
+        load_busy_last = load_busy;
+        load_held_last = load_held;
+        load_change(c, {16'(load_sat(load_held)), 16'(load_sat(load_busy))}, LOAD_CTU);
+      end else
+        load_change(c, 32'd0, LOAD_FIRST);
+      load_busy = 0;
+      load_held = 0;
       keep_left = ctu_valid && cur_tag == ((tag + 3) & 3);
       if (ctu_valid && !keep_left)
         cnt_tag_jumps++;
@@ -696,6 +935,8 @@ package gyongyos_ibc_tb_pkg;
         if (rd_group == rd_groups) begin
           last_read[k] = c;
           reading = 0;
+          load_busy += c - start[k] + 1;
+          load_held += c - start[k] + 1 - rd_groups * rd_reads;
           expected[k] = pack_result();
         end
       end
@@ -829,8 +1070,17 @@ package gyongyos_ibc_tb_pkg;
 
       // reset entry and exit
       if (in_reset) begin
-        if (!prev_in_reset && log_on)
-          $display("EV %0d CORE_RESET", c);
+        if (!prev_in_reset) begin
+          if (log_on)
+            $display("EV %0d CORE_RESET", c);
+          if (load_fig[load_last()] != 32'd0)
+            cnt_load_cleared++;
+          load_change(c, 32'd0, LOAD_RESET);
+          core_entry = c;
+          core_window = reset_from.size();
+          reset_from.push_back(c);
+          reset_to.push_back(NEVER);
+        end
         // The readies and res_valid are low from the first cycle in reset.
         if (c >= 5 && (org_ready || rec_ready || cmd_ready || res_valid))
           fail($sformatf("core port active in reset: org_tready %0d rec_ready %0d cmd_ready %0d res_valid %0d",
@@ -844,6 +1094,9 @@ package gyongyos_ibc_tb_pkg;
         run_since = c;
         session++;
         reset_core_state();
+        if (core_window >= 0)
+          reset_to[core_window] = c;
+        core_window = -1;
         if (log_on)
           $display("EV %0d CORE_RUN", c);
         add_cfg(c, regfile);
@@ -1100,6 +1353,7 @@ module gyongyos_ibc_tb;
   prng rng_ready;
   prng rng_recon;
   prng rng_axil;
+  prng rng_load;
   int  lanes = 0;
   int  watchdog_cycles = 400000;
   int  pic_seed = 1;
@@ -1131,11 +1385,13 @@ module gyongyos_ibc_tb;
 
   always @(negedge clk) begin
     cyc = clk_edges + 1;
+    load_flush(1'b0);
     sb.step(cyc, scan_mode ? !rst_n : !rst_sync2,
             org_tvalid, org_tready, org_tdata, org_tlast,
             rec_valid, rec_ready, rec_addr, rec_data,
             cmd_valid, cmd_ready, cmd_data,
             res_valid, res_ready, res_data);
+    load_flush(1'b1);
     cmd_xfer = cmd_valid && cmd_ready;
     org_xfer = org_tvalid && org_tready;
     rec_xfer = rec_valid && rec_ready;
@@ -1221,7 +1477,7 @@ module gyongyos_ibc_tb;
         rec_valid <= 1'b0;
       end else begin
         if (!cmd_valid || cmd_xfer) begin
-          if (cmd_q.size() > 0 && item_due(cmd_q[0].at, cmd_q[0].exact, cmd_gap)) begin
+          if (cmd_q.size() > 0 && !cmd_waits_for_load() && item_due(cmd_q[0].at, cmd_q[0].exact, cmd_gap)) begin
             cmd_valid <= 1'b1;
             cmd_data <= cmd_q[0].data;
           end else begin
@@ -1318,6 +1574,10 @@ module gyongyos_ibc_tb;
     if (!axil_armed && in_reset && axil_arm_allowed)
       axil_armed = 1'b1;
     if (axil_armed) begin
+      if (in_reset && !axil_prev_in_reset)
+        sb.axil_reset_begin(cyc);
+      if (!in_reset && axil_prev_in_reset)
+        sb.axil_reset_end(cyc);
       if (in_reset) begin
         if (acyc >= 5 && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
           bench_fail($sformatf("AXI4-Lite port active in reset (axil cycle %0d): awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
@@ -1361,6 +1621,48 @@ module gyongyos_ibc_tb;
     -> axil_sampled;
   end
 
+  // STAT_LOAD MONITOR
+  // A read's address is taken at an axil_clk edge, and the read counts in the clk cycle that
+  // this edge falls in (an edge at the same time as a clk edge counts in the cycle that the clk
+  // edge ends). The value is judged at the first clk falling edge after it, once the scoreboard
+  // has stepped through that cycle, so that the log line comes in cycle order.
+  typedef struct {
+    int     cycle;
+    longint ps;
+  } load_take_t;
+
+  load_take_t  load_takes [$];
+  int          load_reads_done = 0;
+  bit          load_last_fixed = 1'b0;
+  int          load_last_cycle = 0;
+  longint      load_last_ps = 0;
+  logic [31:0] load_last_value = '0;
+
+  function automatic longint now_ps();
+    return longint'($realtime * 1000.0 + 0.5);
+  endfunction
+
+  function automatic void load_flush(bit this_cycle);
+    load_take_t take;
+    while (load_takes.size() > 0) begin
+      take = load_takes[0];
+      if (!(take.cycle < cyc || (this_cycle && take.cycle == cyc && take.ps < now_ps())))
+        break;
+      void'(load_takes.pop_front());
+      if (axil_rresp != 2'b00)
+        sb.fail($sformatf("STAT_LOAD read in cycle %0d answered %0d", take.cycle, axil_rresp));
+      load_last_fixed = sb.load_read(take.cycle, axil_rdata);
+      load_last_cycle = take.cycle;
+      load_last_ps = take.ps;
+      load_last_value = axil_rdata;
+      load_reads_done++;
+    end
+  endfunction
+
+  always @(posedge axil_clk)
+    if (axil_armed && !axil_garbage && axil_arvalid && axil_arready && axil_araddr[7:2] == 6'h09)
+      load_takes.push_back('{clk_edges + 1, now_ps()});
+
   always @(posedge axil_clk)
     if (axil_garbage) begin
       axil_awvalid <= rng_axil.chance(40);
@@ -1493,14 +1795,14 @@ module gyongyos_ibc_tb;
   endfunction
 
   function automatic logic [31:0] id_value();
-    return {24'h1bc001, 8'(lanes)};
+    return {24'h1bc002, 8'(lanes)};
   endfunction
 
   task automatic read_id();
     logic [31:0] data;
     logic [1:0] resp;
     axil_read(8'h00, data, resp);
-    if (resp != 2'b00 || data[31:8] != 24'h1bc001 || data[7:0] < 8'd4 || data[7:0] > 8'd6)
+    if (resp != 2'b00 || data[31:8] != 24'h1bc002 || data[7:0] < 8'd4 || data[7:0] > 8'd6)
       bench_fail($sformatf("ID register reads %h (resp %0d)", data, resp));
     lanes = int'(data[7:0]);
     sb.lanes = lanes;
@@ -1511,13 +1813,164 @@ module gyongyos_ibc_tb;
   task automatic status_reads();
     logic [31:0] data;
     logic [1:0] resp;
+    bit load_next;
+    load_next = 1'b0;
     while (background_on) begin
       tick(rng_test.range(300, 1500));
-      if (background_on)
-        axil_read(8'h1c, data, resp);
+      if (background_on) begin
+        axil_read(load_next ? 8'h24 : 8'h1c, data, resp);
+        load_next = !load_next;
+      end
     end
   endtask
 
+  // STAT_LOAD READS
+  // The load reader reads STAT_LOAD once the outcome is fixed after each change of the figures
+  // and each reset. Tasks that need the bus in an exact cycle stop it first. With load_gate set,
+  // a command that would start a CTU waits until the figures taken at the last CTU start have
+  // been read, so that a CTU shorter than 48 cycles cannot hide them.
+  bit load_reads_on = 1'b0;
+  bit load_reader_busy = 1'b0;
+  bit load_gate = 1'b0;
+  int load_first_reads = 0;
+  int load_first_unknown = 0;
+  int load_first_nonzero = 0;
+
+  // Each CTU start also gets a read at a random point of the 48 cycles after it, whose outcome
+  // is not fixed.
+  task automatic load_reader();
+    logic [31:0] data;
+    logic [1:0] resp;
+    int change;
+    int early;
+    bit early_done;
+    change = -1;
+    early = 0;
+    early_done = 1'b1;
+    forever begin
+      tick();
+      if (sb.load_last() != change) begin
+        change = sb.load_last();
+        early = sb.load_at[change] + rng_load.range(0, LOAD_SETTLE - 8);
+        early_done = sb.load_kind[change] != LOAD_CTU;
+      end
+      if (!load_reads_on || axil_busy || !sb.running)
+        continue;
+      if (sb.load_check_due(cyc) || (!early_done && cyc >= early)) begin
+        early_done = 1'b1;
+        load_reader_busy = 1'b1;
+        axil_read(8'h24, data, resp);
+        load_reader_busy = 1'b0;
+      end
+    end
+  endtask
+
+  task automatic load_reads_pause();
+    load_reads_on = 1'b0;
+    while (load_reader_busy)
+      tick();
+  endtask
+
+  function automatic bit cmd_waits_for_load();
+    logic [63:0] next;
+    if (!load_gate)
+      return 0;
+    next = cmd_q[0].data;
+    if (sb.nblk > 0 && next[1:0] == sb.cmd[sb.nblk - 1][1:0])
+      return 0;
+    return sb.ctu_starts_pending() || sb.load_check_pending();
+  endfunction
+
+  // A read of STAT_LOAD that must be fixed
+  task automatic load_expect_fixed(string what);
+    logic [31:0] data;
+    logic [1:0] resp;
+    int reads;
+    reads = load_reads_done;
+    axil_read(8'h24, data, resp);
+    require(resp == 2'b00, $sformatf("%s: STAT_LOAD read answered %0d", what, resp));
+    require(load_reads_done > reads && load_last_fixed,
+            $sformatf("%s: the STAT_LOAD read in cycle %0d is not fixed", what, load_last_cycle));
+  endtask
+
+  // A read whose address is taken in axil cycle run_acyc, the first cycle out of a reset. The
+  // address is driven after the edge that ends the cycle before, and the bus is taken only
+  // shortly before, so that reads during a long reset go ahead.
+  task automatic first_cycle_read(int run_acyc, logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp,
+                                  output longint taken_ps);
+    while (axil_edges < run_acyc - 3)
+      axil_edge();
+    axil_acquire();
+    while (axil_edges < run_acyc - 1)
+      axil_edge();
+    if (axil_edges != run_acyc - 1)
+      bench_fail($sformatf("first-cycle AXI4-Lite read called too late for axil cycle %0d", run_acyc));
+    axil_araddr = addr;
+    axil_arvalid = 1'b1;
+    @(negedge axil_clk);
+    if (!axil_arready)
+      bench_fail("axil_arready low in the first cycle out of reset");
+    axil_edge();
+    if (axil_edges != run_acyc)
+      bench_fail($sformatf("first-cycle AXI4-Lite read taken in axil cycle %0d, not %0d", axil_edges, run_acyc));
+    taken_ps = longint'(axil_rise_time * 1000.0 + 0.5);
+    axil_arvalid = 1'b0;
+    axil_araddr = 8'(rng_axil.next());
+    axil_rready = 1'b1;
+    @(negedge axil_clk);
+    while (!axil_rvalid)
+      @(negedge axil_clk);
+    data = axil_rdata;
+    resp = axil_rresp;
+    axil_edge();
+    axil_rready = 1'b0;
+    axil_busy = 1'b0;
+  endtask
+
+  // First axil_clk cycle whose sampling edge comes strictly after end_ps
+  function automatic int axil_cycle_after(longint end_ps);
+    longint first_ps;
+    first_ps = longint'(axil_phase_ns * 1000.0 + 0.5) + 942;
+    if (end_ps < first_ps)
+      return 1;
+    return int'((end_ps - first_ps) / 1883) + 2;
+  endfunction
+
+  // The core leaves reset at the clk edge that starts cycle run, or in scan mode when the port
+  // rises 50 ps after that edge. The status registers are frozen in reset, so the read returns
+  // figures that the core held in the 48 cycles before the reset began.
+  task automatic core_first_read(int run, bit scan);
+    longint end_ps;
+    longint taken_ps;
+    logic [31:0] data;
+    logic [1:0] resp;
+    end_ps = longint'(clk_low_ps) + longint'(run - 2) * longint'(clk_low_ps + clk_high_ps) + (scan ? 50 : 0);
+    first_cycle_read(axil_cycle_after(end_ps), 8'h24, data, resp, taken_ps);
+    require(taken_ps > end_ps && taken_ps <= end_ps + 1883,
+            $sformatf("first-cycle STAT_LOAD read taken at %0d ps, the core reset ended at %0d ps", taken_ps, end_ps));
+    require(resp == 2'b00, "first-cycle STAT_LOAD read not answered OKAY");
+    case (sb.load_before_core_reset(data))
+      0: bench_fail($sformatf("STAT_LOAD read in the first cycle after the core reset of cycle %0d returned %h, not figures held in the 48 cycles before it",
+                              sb.core_entry, data));
+      2: load_first_unknown++;
+      default: if (data != 32'd0)
+        load_first_nonzero++;
+    endcase
+    load_first_reads++;
+    load_reads_on = 1'b1;
+  endtask
+
+  // After an AXI4-Lite reset the status registers read 0 until the next register copy.
+  task automatic axil_first_read(int run_acyc);
+    longint taken_ps;
+    logic [31:0] data;
+    logic [1:0] resp;
+    first_cycle_read(run_acyc, 8'h24, data, resp, taken_ps);
+    require(resp == 2'b00 && data == 32'd0,
+            $sformatf("first-cycle STAT_LOAD read after an AXI4-Lite reset returned %h (resp %0d), expected 0", data, resp));
+    load_first_reads++;
+  endtask
+
   // PICTURE CONTENT
   function automatic logic [127:0] org_beat(int cx, int cy, int n);
     return org_beat_of(pic_seed, cx, cy, n);
@@ -1721,13 +2174,30 @@ module gyongyos_ibc_tb;
   // rst_n changes just after a clk edge and axil_rst_n just after an axil_clk edge, so the bench
   // knows the first and last cycle that each domain spends in reset. In scan mode a domain
   // follows its port in the same cycle.
+  bit core_first_reads = 1'b0;
+
+  // With core_first_reads set, STAT_LOAD is read in the first axil_clk cycle after the reset.
+  // The read is started with the reset, as its address may have to be driven before the
+  // reset ends.
   task automatic core_reset(int length, output int run_cycle);
+    int run;
+    bit scan;
     clk_edge();
     rst_n = 1'b0;
     flush_core = 1'b1;
+    run = cyc + length + (scan_mode ? 1 : 3);
+    scan = scan_mode;
+    if (core_first_reads) begin
+      load_reads_on = 1'b0;
+      fork
+        core_first_read(run, scan);
+      join_none
+    end
     repeat (length) clk_edge();
     rst_n = 1'b1;
     run_cycle = cyc + (scan_mode ? 1 : 3);
+    if (run_cycle != run)
+      bench_fail($sformatf("core reset ends in cycle %0d, planned %0d", run_cycle, run));
   endtask
 
   // Scan mode is left only after the synchronizer has seen the port high for two edges, as the
@@ -1852,6 +2322,7 @@ module gyongyos_ibc_tb;
     int saved_jitter;
     require(sb.running && !sb.ctu_valid && rec_q.size() == 0 && !rec_valid,
             "the handshake measurement needs a running core with no CTU and no row waiting");
+    load_reads_pause();
     saved_jitter = axil_jitter;
     axil_jitter = 0;
     for (int i = 0; i < 480; i++)
@@ -1881,6 +2352,7 @@ module gyongyos_ibc_tb;
       prev = int'(data[15:0]);
     end
     axil_jitter = saved_jitter;
+    load_reads_on = 1'b1;
     while (rec_q.size() > 0 || rec_valid)
       tick();
     round_axil = int'($ceil(real'(round_max) * period_ns / 1.883));
@@ -1908,6 +2380,7 @@ module gyongyos_ibc_tb;
     while (!sb.running)
       tick();
     read_id();
+    load_reads_on = 1'b1;
   endtask
 
   // The core (and the AXI4-Lite side too with both) runs on random inputs before its first reset.
@@ -1940,6 +2413,7 @@ module gyongyos_ibc_tb;
           axil_garbage = 1'b0;
           axil_arm_allowed = 1'b1;
           axil_reset(8, 1'b0, rise, arun);
+          axil_first_read(arun);
         end
       join
     end else
@@ -1947,6 +2421,7 @@ module gyongyos_ibc_tb;
     while (!sb.running)
       tick();
     read_id();
+    load_reads_on = 1'b1;
   endtask
 
   // END OF TEST
@@ -1955,6 +2430,7 @@ module gyongyos_ibc_tb;
     tick(150);
     axil_expect(8'h1c, {16'd0, 16'(sb.blocks_done)});
     axil_expect(8'h20, {16'(sb.ctus_discarded), 16'(sb.rows_dropped)});
+    load_expect_fixed("status check");
   endtask
 
   task automatic finish_test();
@@ -1965,10 +2441,18 @@ module gyongyos_ibc_tb;
       $display("EV %0d END", cyc);
     $display("FIGURE cycles %0d", cyc);
     $display("FIGURE result_latency_max %0d", sb.max_offer_latency);
-    $display("NOTE test %s lanes %0d: %0d results, %0d CTU starts, %0d held reads, %0d valid candidates, %0d result stalls",
-             test_name, lanes, sb.cnt_results, sb.cnt_ctu_starts, sb.cnt_holds, sb.cnt_valid_cands, sb.cnt_res_stalls);
+    sb.load_close();
+    $display("NOTE test %s lanes %0d: %0d results, %0d CTU starts, %0d held reads, %0d valid candidates, %0d result stalls, STAT_LOAD busy %0d held %0d",
+             test_name, lanes, sb.cnt_results, sb.cnt_ctu_starts, sb.cnt_holds, sb.cnt_valid_cands, sb.cnt_res_stalls,
+             load_last_value[15:0], load_last_value[31:16]);
+    $display("NOTE test %s: %0d STAT_LOAD reads, %0d fixed, %0d of %0d CTU figures read back (%0d lost to a core reset, %0d missed), %0d core and %0d AXI4-Lite resets read back, %0d first-cycle reads (%0d not predicted, %0d not 0), %0d unpredicted, %0d old and %0d new figures within 48 cycles of a start, %0d core resets cleared figures, %0d saturated busy, %0d saturated held",
+             test_name, sb.cnt_load_reads, sb.cnt_load_fixed, sb.cnt_load_ctus_seen, sb.cnt_load_ctus, sb.cnt_load_excused,
+             sb.cnt_load_missed, sb.cnt_load_resets_seen, sb.cnt_load_axil_seen, load_first_reads, load_first_unknown,
+             load_first_nonzero, sb.cnt_load_unknown, sb.cnt_load_old, sb.cnt_load_new, sb.cnt_load_cleared,
+             sb.cnt_load_busy_sat, sb.cnt_load_held_sat);
     if (sb.errors > 0)
       bench_fail("scoreboard check failed");
+    require(sb.cnt_load_missed == 0, $sformatf("%0d CTU figures never read back", sb.cnt_load_missed));
     $display("BENCH PASS");
     $finish;
   endtask
@@ -1985,10 +2469,14 @@ module gyongyos_ibc_tb;
     watchdog_cycles = 300000;
     start_run();
     auto_recon = 1'b1;
-    for (int cx = 1; cx <= 4; cx++)
+    load_gate = 1'b1;
+    for (int cx = 1; cx <= 5; cx++)
       push_ctu(cx, 0);
     for (int cx = 1; cx <= 4; cx++)
       queue_blocks(cx & 3, cx, 0, 0, 64);
+
+    // one block of a fifth CTU takes the figures of the fourth
+    queue_blocks(1, 5, 0, 0, 1);
     background_on = 1'b1;
     fork
       status_reads();
@@ -2005,6 +2493,7 @@ module gyongyos_ibc_tb;
     per_ctu = span / 3;
     $display("FIGURE cycles_per_ctu %0d", per_ctu);
     require(per_ctu <= 26000, $sformatf("%0d cycles per CTU, over the 26000 allowed", per_ctu));
+    wait_results(257);
     finish_test();
   endtask
 
@@ -2250,6 +2739,7 @@ module gyongyos_ibc_tb;
     logic [31:0] blocks;
     logic [31:0] drops;
     watchdog_cycles = 120000;
+    core_first_reads = 1'b1;
     start_garbage(1'b0);
     cmd_gap = 20;
     org_gap = 20;
@@ -2264,7 +2754,7 @@ module gyongyos_ibc_tb;
     tag = 1;
     cx = 1;
     run = 0;
-    for (int round = 0; round < 6; round++) begin
+    for (int round = 0; round < 7; round++) begin
       if (round == 4) begin
         r = window_regs(-24, -8, 24, 8);
         r.mode = 32'h1;
@@ -2272,7 +2762,11 @@ module gyongyos_ibc_tb;
       end
 
       // session traffic, its first access placed right after the previous reset
-      if (round == 0) begin
+      // After the one-cycle reset of round 5, the core stays idle for 300 cycles, so that
+      // STAT_LOAD's reads see the cleared figures before any CTU start could replace them.
+      if (round == 0 || round == 6) begin
+        if (round == 6)
+          tick(300);
         push_ctu(cx, 0);
         push_cmd(block_cmd(tag, 0, 0, cx, 0));
       end else
@@ -2282,7 +2776,7 @@ module gyongyos_ibc_tb;
       queue_blocks((tag + 1) & 3, cx + 1, 0, 0, 10);
       tag = (tag + 2) & 3;
       cx = cx + 2;
-      if (round == 5)
+      if (round == 6)
         break;
 
       // reset trigger
@@ -2304,11 +2798,26 @@ module gyongyos_ibc_tb;
             waited++;
           end
         end
-        default: tick(rng_test.range(100, 2500));
+        // mid-CTU, with the figures of the session's first CTU in STAT_LOAD
+        // (The scoreboard leaves a reset a few cycles after the port rises, and its state
+        // until then is the session's before the reset.)
+        default: begin
+          while (!sb.running)
+            tick();
+          while (!(sb.nnew >= 2 && sb.ctu_starts_pending() == 0 && sb.reading) && waited < 20000) begin
+            tick();
+            waited++;
+          end
+          tick(rng_test.range(100, 500));
+        end
       endcase
       require(waited < 20000, $sformatf("reset trigger of round %0d not reached", round));
+      // Round 5 holds the port low for one edge, so that the core is in reset for one cycle,
+      // in which STAT_LOAD must clear although the counts still hold the CTU's reads.
       if (round == 2)
         scan_core_reset(8, run);
+      else if (round == 5)
+        core_reset(1, run);
       else
         core_reset(8, run);
     end
@@ -2324,6 +2833,7 @@ module gyongyos_ibc_tb;
         tick(40);
         axil_expect(8'h1c, blocks);
         axil_expect(8'h20, drops);
+        axil_expect(8'h24, load_last_value);
       end
     join
     while (!sb.running)
@@ -2374,8 +2884,10 @@ module gyongyos_ibc_tb;
     sb.add_free(0, cyc + 1);
     axil_reset(8, 1'b1, rise, arun);
     cfg_ok = rise + 56;
-    axil_expect(8'h04, 32'h0000_0003, 2'b00, arun);
+    axil_first_read(arun);
+    axil_expect(8'h04, 32'h0000_0003);
     read_id();
+    load_reads_on = 1'b1;
   endtask
 
   function automatic regs_t nondefault(int i);
@@ -2475,6 +2987,7 @@ module gyongyos_ibc_tb;
         axil_edge();
 
       // CTU B starts inside the reset and keeps the core's copy, searching A's cells on its left
+      load_reads_pause();
       if (i % 3 != 0)
         axil_leave_pending(i % 3 == 1);
       require(acyc < base + ROUND + i, $sformatf("round %0d: the access left pending overran its %0d axil cycles",
@@ -2492,11 +3005,12 @@ module gyongyos_ibc_tb;
         end
       join
       require(sb.nstart > k && sb.start[k] < rise, "CTU B did not start inside the AXI4-Lite reset");
-      // a read of WIN_SIZE, expecting its default, and a write that moves one register away
-      // from its default, both in the first cycle out of reset
+      // a read of STAT_LOAD, expecting 0, and a write that moves one register away from its
+      // default, both in the first cycle out of reset
       fc = first_cycle_regs(i);
       idx = i % 6;
-      axil_first_cycle(arun, 8'h0c, 32'h0000_0f3f, reg_addr(idx), regs_field(fc, idx), done);
+      axil_first_cycle(arun, 8'h24, 32'h0, reg_addr(idx), regs_field(fc, idx), done);
+      load_first_reads++;
       sb.regfile = fc;
       sb.add_free(rise, done + 50);
       sb.add_cfg(done + 50, fc);
@@ -2505,8 +3019,11 @@ module gyongyos_ibc_tb;
       repeat (2) axil_edge();
       scan_mode = 1'b0;
 
-      // the write landed; the defaults are written back before CTU A
+      // the write landed and WIN_SIZE kept its default unless written; the defaults are
+      // written back before CTU A
+      load_reads_on = 1'b1;
       axil_expect(reg_addr(idx), regs_field(fc, idx));
+      axil_expect(8'h0c, regs_field(fc, 2));
       set_config(REGS_DEFAULT);
       cfg_ok = cyc;
       base = arun;
@@ -2558,6 +3075,8 @@ module gyongyos_ibc_tb;
       if (i % 5 == 4)
         check_status();
       require(acyc < base + ROUND + i, $sformatf("round %0d overran its %0d axil cycles", i, ROUND));
+      load_reads_pause();
+      require(acyc < base + ROUND + i, $sformatf("round %0d overran its %0d axil cycles", i, ROUND));
       while (acyc < base + ROUND + i)
         axil_edge();
 
@@ -2573,9 +3092,12 @@ module gyongyos_ibc_tb;
         end
         begin
           axil_reset(8, 1'b0, rise, arun);
-          // a read and a write of MODE in the first cycle out of reset; the write writes the
-          // default, so that CTU Y takes the defaults whichever copy it gets
-          axil_first_cycle(arun, 8'h04, 32'h0000_0003, 8'h04, 32'h0000_0003, done);
+          // a read of STAT_LOAD, expecting 0, and a write of MODE in the first cycle out of
+          // reset; the write writes the default, so that CTU Y takes the defaults whichever copy
+          // it gets
+          axil_first_cycle(arun, 8'h24, 32'h0, 8'h04, 32'h0000_0003, done);
+          load_first_reads++;
+          load_reads_on = 1'b1;
           axil_expect(8'h04, 32'h0000_0003);
         end
       join
@@ -2812,12 +3334,16 @@ module gyongyos_ibc_tb;
 
   task automatic register_rules();
     int done;
+    load_reads_pause();
     axil_write(8'h00, 32'hffff_ffff, 4'hf, 2'b00, done);
     axil_expect(8'h00, id_value());
-    axil_expect(8'h24, 32'h0, 2'b10);
+    axil_expect(8'h24, 32'h0);
+    axil_expect(8'h28, 32'h0, 2'b10);
     axil_expect(8'h80, 32'h0, 2'b10);
     axil_expect(8'hfc, 32'h0, 2'b10);
-    axil_write(8'h24, 32'h1234_5678, 4'hf, 2'b10, done);
+    axil_write(8'h24, 32'h1234_5678, 4'hf, 2'b00, done);
+    axil_expect(8'h24, 32'h0);
+    axil_write(8'h28, 32'hffff_ffff, 4'hf, 2'b10, done);
     axil_write(8'hc4, 32'hffff_ffff, 4'hf, 2'b10, done);
     for (int i = 0; i < 6; i++)
       axil_expect(reg_addr(i), regs_field(REGS_DEFAULT, i));
@@ -2859,6 +3385,7 @@ module gyongyos_ibc_tb;
     sb.regfile = REGS_DEFAULT;
     sb.add_cfg(done + 50, REGS_DEFAULT);
     wait_cycle(done + 50);
+    load_reads_on = 1'b1;
   endtask
 
   // One CTU, started by its first block and followed by its left CTU as late rows, then the other
@@ -2974,6 +3501,7 @@ module gyongyos_ibc_tb;
     push_cmd(block_cmd(tag, 3, 3, 11, 1));
     push_cmd(block_cmd(tag, 4, 4, 11, 1));
     wait_results(k + 3);
+    load_cases();
     finish_test();
   endtask
 
@@ -3014,6 +3542,7 @@ module gyongyos_ibc_tb;
     bit zorder;
     watchdog_cycles = 250000;
     start_run();
+    load_gate = 1'b1;
     cmd_gap = rng_test.range(0, 40);
     org_gap = rng_test.range(0, 40);
     rec_gap = rng_test.range(0, 40);
@@ -3069,10 +3598,111 @@ module gyongyos_ibc_tb;
       while (cmd_q.size() > 16)
         tick();
     end
+
+    // one block of a further CTU takes the figures of the last
+    cx = (cx + 1) % 64;
+    push_ctu(cx, cy);
+    push_cmd(block_cmd((tag + 1) & 3, 0, 0, cx, cy));
     wait_idle();
     finish_test();
   endtask
 
+  // SEARCH LOAD CASES
+  // Part of the edges run, after a core reset. Figures read back after CTUs of one block, with a
+  // jump in the tags and with a start right after the last read, then at the largest window with
+  // both figures saturated. The cases open with one for the second entry of the command queue.
+  localparam int HOLD_ROWS = 65600;
+
+  task automatic load_cases();
+    regs_t near_bottom;
+    regs_t largest;
+    int k;
+    int bank;
+    int run;
+    int session;
+    logic [159:0] value;
+    watchdog_cycles = cyc + 110000;
+
+    // A core reset first, so that the next command goes into the queue's first entry.
+    wait_idle();
+    core_reset(8, run);
+    while (!sb.running)
+      tick();
+    session = sb.session;
+    load_gate = 1'b1;
+    auto_recon = 1'b1;
+    background_on = 1'b1;
+    fork
+      status_reads();
+    join_none
+
+    // Command 1 after the reset goes through entry 1 of the queue and is taken from there when
+    // command 0 leaves. Its CTU row (ctu_y 2) ends 32 rows into the CTU, at PIC_H 160. Cell
+    // (1,2) above the edge holds the block's originals with every pixel off by one, and cell
+    // (1,4) below it holds them exactly, so a lost ctu_y bit moves the result to (0,24).
+    near_bottom = window_regs(-8, -8, 16, 40);
+    near_bottom.pic_size = {16'd160, 16'd1920};
+    set_config(near_bottom);
+    push_ctu(1, 2);
+    push_cmd(make_cmd(0, 0, 0, 1, 2, 0, 0, 0, 127, 1'b0));
+    push_cmd(make_cmd(0, 1, 1, 1, 2, 0, 0, 0, 127, 1'b0));
+    wait_started(0);
+    for (int r = 0; r < 8; r++)
+      push_row(0, 1, 16 + r, org_word(1, 2, 1, 8 + r) ^ 64'h0101_0101_0101_0101);
+    for (int r = 0; r < 8; r++)
+      push_row(0, 1, 32 + r, org_word(1, 2, 1, 8 + r));
+    wait_results(2);
+    require(sb.session == session && sb.acc[1] < sb.start[0] - 1, "command 1 was not in entry 1 when command 0 left");
+    value = sb.expected[1];
+    require(value == {{2{16'd32, 8'd8, 8'd0}}, {2{16'd32, 8'd8, 8'd0}}, {16'd64, 8'd8, 8'd0}},
+            $sformatf("the block above the picture's bottom edge expects %h, not (0,8) at costs 64 and 32", value));
+
+    // a CTU of one block, one whose tag jumps from 1 to 3, and one that starts in the cycle
+    // after the last read of the one before
+    push_ctu(2, 2);
+    push_ctu(3, 2);
+    push_ctu(4, 2);
+    push_cmd(block_cmd(1, 0, 0, 2, 2));
+    queue_blocks(3, 3, 2, 0, 2);
+    queue_blocks(0, 4, 2, 0, 2);
+    wait_started(5);
+    require(sb.start[5] == sb.last_read[4] + 1,
+            $sformatf("CTU start in cycle %0d, the last read before it in cycle %0d", sb.start[5], sb.last_read[4]));
+    wait_results(7);
+
+    // Largest window. While block 0 reads, a stale row on a bank that its group needs comes in
+    // every cycle, so that its read is held in each of them and held passes 0xFFFF.
+    largest = window_regs(-64, -32, 128, 64);
+    set_config(largest);
+    push_ctu(5, 2);
+    k = sb.nblk + cmd_q.size();
+    queue_blocks(1, 5, 2, 0, 2);
+    wait_started(k);
+    while (!(sb.reading && sb.rd_blk == k && sb.rd_index > 0 && sb.rd_reads - sb.rd_index > 8))
+      tick();
+    bank = 0;
+    while (!sb.needed_mask()[bank])
+      bank++;
+    for (int i = 0; i < HOLD_ROWS; i++)
+      push_row(3, bank + 4 * (i & 1), i & 63, {32'(i), ~32'(i)}, 0, 1'b1);
+    wait_results(k + 2);
+
+    // a CTU of one block takes the saturated figures
+    set_config(near_bottom);
+    push_ctu(6, 2);
+    k = sb.nblk + cmd_q.size();
+    push_cmd(block_cmd(2, 0, 0, 6, 2));
+    wait_results(k + 1);
+    require(sb.load_busy_last > 65535 && sb.load_held_last > 65535,
+            $sformatf("the CTU at the largest window gave busy %0d held %0d, not both over 65535",
+                      sb.load_busy_last, sb.load_held_last));
+    require(sb.load_seen_at(sb.start[3]) && sb.load_seen_at(sb.start[5]) && sb.load_seen_at(sb.start[7])
+            && sb.load_seen_at(sb.start[k]),
+            "figures of a directed CTU not read back");
+    $display("NOTE test load: one-block CTU busy %0d, CTU at the largest window busy %0d held %0d before saturation",
+             sb.last_read[2] - sb.start[2] + 1, sb.load_busy_last, sb.load_held_last);
+  endtask
+
   // MAIN
   initial begin
     int value;
@@ -3088,7 +3718,11 @@ module gyongyos_ibc_tb;
     rng_ready = new(64'(seed) * 64'd1000003 + 64'd3);
     rng_recon = new(64'(seed) * 64'd1000003 + 64'd4);
     rng_axil = new(64'(seed) * 64'd1000003 + 64'd5);
+    rng_load = new(64'(seed) * 64'd1000003 + 64'd6);
     pic_seed = seed * 7 + 3;
+    fork
+      load_reader();
+    join_none
     case (test_name)
       "workload":     test_workload();
       "r1":           test_r1();
