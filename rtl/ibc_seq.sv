// Block start, candidate scan, reference reads and the tag pipeline.
module ibc_seq
  import ibc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // command head and loader
  input  logic                   head_valid,
  input  cmd_t                   head,
  output logic                   pop,
  output logic                   new_ctu,       // the head starts a new CTU
  output logic                   ctu_start,     // a new CTU's first block starts
  output logic                   active,        // a block's reads are in progress
  input  logic                   nb_ready,      // the head's rows are in the next-block register
  output logic                   cur_load,      // lanes take the next-block register

  // register copy
  input  cfg_t                   shadow,

  // tags and bitmaps
  output logic                   ctu_valid,
  output logic [1:0]             cur_tag,
  output logic [1:0]             clear,
  input  logic [1:0][63:0]       bitmap,

  // reconstruction banks
  input  logic                   pend_valid,
  input  logic [1:0]             pend_bank,
  output logic [3:0]             rd_en,
  output logic [3:0][7:0]        rd_addr,

  // array
  output logic                   rd_fire,       // A0, the read of this cycle is presented
  output logic [6:0]             rd_col,        // physical column of lane 0 of the read
  output logic                   ref_load,      // A1
  output logic                   step,          // row sums of the array
  output logic                   accum,         // partial sums of the array

  // candidates into A10
  output logic                   cand_take,
  output logic [LANES-1:0]       cand_valid,
  output logic [LANES-1:0][9:0]  cand_rate,
  output logic [7:0]             cand_dx,       // lane 0
  output logic [7:0]             cand_dy,
  output logic                   cand_first,
  output logic                   cand_last,

  // result queue
  input  logic                   res_pop        // a result left the port in the previous cycle
);

  function automatic logic signed [9:0] extend(input logic [7:0] value);
    extend = {{2{value[7]}}, value};
  endfunction

  // START
  cfg_t ctu_cfg;
  cfg_t cfg;                 // copy for a block that starts now
  logic [1:0] inflight;      // blocks started whose result has not left
  logic go;
  logic row_end;
  logic group_end;
  logic block_end;
  logic results_free;
  logic start_q;
  logic block_clk;
  logic ctu_clk;

  assign new_ctu = !ctu_valid || head.tag != cur_tag;
  assign cfg = new_ctu ? shadow : ctu_cfg;
  assign block_end = rd_fire && row_end && group_end;
  assign results_free = inflight < 2'd2 || res_pop;
  assign go = head_valid && nb_ready && (!active || block_end) && results_free;
  assign pop = go;
  assign ctu_start = go && new_ctu;

  // A CTU that follows its left neighbour keeps the left bitmap.
  always_comb begin
    clear = 2'b00;
    if (go && new_ctu) begin
      if (ctu_valid && head.tag == cur_tag + 2'd1) begin
        clear = 2'b01 << head.tag[0];
      end else begin
        clear = 2'b11;
      end
    end
  end

  // The lanes copy the next block in cycle S + 1 even when the first read is
  // held, because the next load may refill the next-block register from S + 2.
  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_valid <= 1'b0;
      cur_tag <= 2'd0;
      active <= 1'b0;
      inflight <= 2'd0;
      start_q <= 1'b0;
      cur_load <= 1'b0;
    end else begin
      if (go) begin
        ctu_valid <= 1'b1;
        cur_tag <= head.tag;
      end
      active <= go || (active && !block_end);
      inflight <= inflight + 2'(go) - 2'(res_pop);
      start_q <= go;
      cur_load <= start_q;
    end
  end

  ibc_clock_gate u_ctu_gate (
    .clk    (clk),
    .en     (go && new_ctu),
    .test_en(scan_en),
    .gclk   (ctu_clk)
  );

  always_ff @(posedge ctu_clk) begin
    ctu_cfg <= shadow;
  end

  // BLOCK CONSTANTS
  logic                go_slot;
  logic signed [9:0]   go_col_u;
  logic signed [9:0]   go_dxp;
  logic signed [9:0]   go_ndxp;
  logic [7:0]          go_rem;
  logic [5:0]          go_row_addr;
  logic signed [9:0]   go_row_v;
  logic [7:0]          go_dy;
  logic signed [9:0]   go_dyp;
  logic signed [9:0]   go_ndyp;

  logic                blk_slot;
  logic [6:0]          blk_row_last;
  logic [5:0]          blk_row_addr;
  logic signed [9:0]   blk_row_v;
  logic [7:0]          blk_dy;
  logic signed [9:0]   blk_dyp;
  logic signed [9:0]   blk_ndyp;
  logic [7:0]          blk_lambda;
  logic                blk_left_ok;
  logic signed [9:0]   blk_wf_max;
  logic signed [13:0]  blk_pic_max;
  logic signed [13:0]  blk_row_max;

  assign go_slot = head.tag[0];
  assign go_col_u = 10'({head.bx, 3'd0}) + extend(cfg.win_x);
  assign go_dxp = extend(cfg.win_x) - extend(head.pred_x);
  assign go_ndxp = extend(head.pred_x) - extend(cfg.win_x);
  assign go_rem = 8'(cfg.win_w_m1) + 8'd1;
  assign go_row_addr = {head.by, 3'd0} + cfg.win_y[5:0];
  assign go_row_v = 10'({head.by, 3'd0}) + extend(cfg.win_y) - 10'sd7;
  assign go_dy = cfg.win_y - 8'd7;
  assign go_dyp = extend(cfg.win_y) - 10'sd7 - extend(head.pred_y);
  assign go_ndyp = extend(head.pred_y) + 10'sd7 - extend(cfg.win_y);

  ibc_clock_gate u_block_gate (
    .clk    (clk),
    .en     (go),
    .test_en(scan_en),
    .gclk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    blk_slot <= go_slot;
    blk_row_last <= 7'(cfg.win_h_m1) + 7'd7;
    blk_row_addr <= go_row_addr;
    blk_row_v <= go_row_v;
    blk_dy <= go_dy;
    blk_dyp <= go_dyp;
    blk_ndyp <= go_ndyp;
    blk_lambda <= cfg.rate_en ? head.lambda : 8'd0;
    blk_left_ok <= cfg.left_en && !head.new_slice && !cfg.tile_col[head.ctu_x] && head.ctu_x != 6'd0;
    blk_wf_max <= extend(head.wf_lim) - 10'sd7;
    blk_pic_max <= 14'(cfg.pic_w) - 14'sd8 - 14'({head.ctu_x, 6'd0});
    blk_row_max <= 14'(cfg.pic_h) - 14'sd8 - 14'({head.ctu_y, 6'd0});
  end

  // SCAN
  logic                scan_clk;
  logic signed [9:0]   col_u;
  logic [7:0]          col_dx;
  logic signed [9:0]   col_dxp;
  logic signed [9:0]   col_ndxp;
  logic [7:0]          col_rem;
  logic                first_group;
  logic [6:0]          row;
  logic [5:0]          row_addr;
  logic signed [9:0]   row_v;
  logic [7:0]          row_dy;
  logic signed [9:0]   row_dyp;
  logic signed [9:0]   row_ndyp;

  logic signed [9:0]   col_u_next;
  logic [7:0]          col_dx_next;
  logic signed [9:0]   col_dxp_next;
  logic signed [9:0]   col_ndxp_next;
  logic [7:0]          col_rem_next;
  logic                first_group_next;
  logic [6:0]          row_next;
  logic [5:0]          row_addr_next;
  logic signed [9:0]   row_v_next;
  logic [7:0]          row_dy_next;
  logic signed [9:0]   row_dyp_next;
  logic signed [9:0]   row_ndyp_next;

  assign row_end = row == blk_row_last;
  assign group_end = col_rem <= 8'(LANES);
  assign rd_col = {col_u[6] ^ blk_slot, col_u[5:0]};

  always_comb begin
    col_u_next = col_u;
    col_dx_next = col_dx;
    col_dxp_next = col_dxp;
    col_ndxp_next = col_ndxp;
    col_rem_next = col_rem;
    first_group_next = first_group;
    row_next = row;
    row_addr_next = row_addr;
    row_v_next = row_v;
    row_dy_next = row_dy;
    row_dyp_next = row_dyp;
    row_ndyp_next = row_ndyp;
    if (go) begin
      col_u_next = go_col_u;
      col_dx_next = cfg.win_x;
      col_dxp_next = go_dxp;
      col_ndxp_next = go_ndxp;
      col_rem_next = go_rem;
      first_group_next = 1'b1;
      row_next = 7'd0;
      row_addr_next = go_row_addr;
      row_v_next = go_row_v;
      row_dy_next = go_dy;
      row_dyp_next = go_dyp;
      row_ndyp_next = go_ndyp;
    end else if (rd_fire && row_end) begin
      col_u_next = col_u + 10'(LANES);
      col_dx_next = col_dx + 8'(LANES);
      col_dxp_next = col_dxp + 10'(LANES);
      col_ndxp_next = col_ndxp - 10'(LANES);
      col_rem_next = col_rem - 8'(LANES);
      first_group_next = 1'b0;
      row_next = 7'd0;
      row_addr_next = blk_row_addr;
      row_v_next = blk_row_v;
      row_dy_next = blk_dy;
      row_dyp_next = blk_dyp;
      row_ndyp_next = blk_ndyp;
    end else if (rd_fire) begin
      row_next = row + 7'd1;
      row_addr_next = row_addr + 6'd1;
      row_v_next = row_v + 10'sd1;
      row_dy_next = row_dy + 8'd1;
      row_dyp_next = row_dyp + 10'sd1;
      row_ndyp_next = row_ndyp - 10'sd1;
    end
  end

  ibc_clock_gate u_scan_gate (
    .clk    (clk),
    .en     (go || rd_fire),
    .test_en(scan_en),
    .gclk   (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    col_u <= col_u_next;
    col_dx <= col_dx_next;
    col_dxp <= col_dxp_next;
    col_ndxp <= col_ndxp_next;
    col_rem <= col_rem_next;
    first_group <= first_group_next;
    row <= row_next;
    row_addr <= row_addr_next;
    row_v <= row_v_next;
    row_dy <= row_dy_next;
    row_dyp <= row_dyp_next;
    row_ndyp <= row_ndyp_next;
  end

  // READ ENABLE AND HOLD
  // The read of the next cycle is decided here from registers, so the banks see
  // only flop outputs and a held read costs exactly one cycle.
  logic [6:0] col_next;
  logic [1:0] free_bank_next;
  logic       fire_next;

  assign col_next = {col_u_next[6] ^ (go ? go_slot : blk_slot), col_u_next[5:0]};
  assign free_bank_next = col_next[4:3] - 2'd1;
  assign fire_next = (go || (active && !block_end)) && !(pend_valid && pend_bank != free_bank_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_fire <= 1'b0;
      rd_en <= 4'd0;
      ref_load <= 1'b0;
      step <= 1'b0;
      accum <= 1'b0;
    end else begin
      rd_fire <= fire_next;
      for (int b = 0; b < 4; b++) begin
        rd_en[b] <= fire_next && 2'(b) != free_bank_next;
      end
      ref_load <= rd_fire;
      step <= ref_load;
      accum <= step;
    end
  end

  // bank b holds the needed word column whose low bits are b
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      rd_addr[b] <= {row_addr_next, col_next[6:5] + 2'(2'(b) < col_next[4:3])};
    end
  end

  // BITMAP SNAPSHOT
  logic            snapshot_clk;
  logic [2:0][7:0] snapshot;
  logic [2:0][7:0] snapshot_next;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [3:0] cell_col;
      cell_col = rd_col[6:3] + 4'(j);
      for (int r = 0; r < 8; r++) begin
        snapshot_next[j][r] = bitmap[cell_col[3]][8*r + int'(cell_col[2:0])];
      end
    end
  end

  ibc_clock_gate u_snapshot_gate (
    .clk    (clk),
    .en     (rd_fire && row == 7'd0),
    .test_en(scan_en),
    .gclk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= snapshot_next;
  end

  // GROUP TERMS
  // Loaded at the group's second read, after the snapshot, and used from read 7 on.
  logic                   group_clk;
  logic [7:0]             group_lambda;
  logic [7:0]             group_dx;
  logic [LANES-1:0]       row_valid;
  logic [LANES-1:0][4:0]  row_rate_len;

  ibc_clock_gate u_group_gate (
    .clk    (clk),
    .en     (rd_fire && row == 7'd1),
    .test_en(scan_en),
    .gclk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_lambda <= blk_lambda;
    group_dx <= col_dx;
  end

  ibc_valid #(
    .LANES(LANES)
  ) u_valid (
    .group_clk (group_clk),
    .col_u     (col_u),
    .col_offset(rd_col[2:0]),
    .col_rem   (col_rem),
    .col_dx    (col_dx),
    .col_dxp   (col_dxp),
    .col_ndxp  (col_ndxp),
    .snapshot  (snapshot),
    .left_ok   (blk_left_ok),
    .wf_max    (blk_wf_max),
    .pic_max   (blk_pic_max),
    .row_v     (row_v),
    .row_dy    (row_dy),
    .row_dyp   (row_dyp),
    .row_ndyp  (row_ndyp),
    .row_max   (blk_row_max),
    .valid     (row_valid),
    .rate_len  (row_rate_len)
  );

  // TAG PIPELINE
  logic                  tag1_clk;
  logic                  tag2_clk;
  logic                  tag3_clk;
  logic                  tag4_clk;
  logic [LANES-1:0]      tag1_valid;
  logic [LANES-1:0][4:0] tag1_rate_len;
  logic [7:0]            tag1_dy;
  logic                  tag1_cand;
  logic                  tag1_first;
  logic                  tag1_last;
  logic [LANES-1:0]      tag2_valid;
  logic [LANES-1:0][9:0] tag2_rate;
  logic [7:0]            tag2_dx;
  logic [7:0]            tag2_dy;
  logic                  tag2_cand;
  logic                  tag2_first;
  logic                  tag2_last;
  logic [LANES-1:0]      tag3_valid;
  logic [LANES-1:0][9:0] tag3_rate;
  logic [7:0]            tag3_dx;
  logic [7:0]            tag3_dy;
  logic                  tag3_cand;
  logic                  tag3_first;
  logic                  tag3_last;

  // with the read
  ibc_clock_gate u_tag1_gate (
    .clk    (clk),
    .en     (rd_fire),
    .test_en(scan_en),
    .gclk   (tag1_clk)
  );

  always_ff @(posedge tag1_clk) begin
    tag1_valid <= row_valid;
    tag1_rate_len <= row_rate_len;
    tag1_dy <= row_dy;
    tag1_cand <= row >= 7'd7;
    tag1_first <= first_group && row == 7'd7;
    tag1_last <= row_end && group_end;
  end

  // with the reference rows
  ibc_clock_gate u_tag2_gate (
    .clk    (clk),
    .en     (ref_load),
    .test_en(scan_en),
    .gclk   (tag2_clk)
  );

  always_ff @(posedge tag2_clk) begin
    tag2_valid <= tag1_valid;
    for (int l = 0; l < LANES; l++) begin
      tag2_rate[l] <= 10'((13'(group_lambda) * 13'(tag1_rate_len[l])) >> 3);
    end
    tag2_dx <= group_dx;
    tag2_dy <= tag1_dy;
    tag2_cand <= tag1_cand;
    tag2_first <= tag1_first;
    tag2_last <= tag1_last;
  end

  // with the row sums
  ibc_clock_gate u_tag3_gate (
    .clk    (clk),
    .en     (step),
    .test_en(scan_en),
    .gclk   (tag3_clk)
  );

  always_ff @(posedge tag3_clk) begin
    tag3_valid <= tag2_valid;
    tag3_rate <= tag2_rate;
    tag3_dx <= tag2_dx;
    tag3_dy <= tag2_dy;
    tag3_cand <= tag2_cand;
    tag3_first <= tag2_first;
    tag3_last <= tag2_last;
  end

  // with the partial sums
  ibc_clock_gate u_tag4_gate (
    .clk    (clk),
    .en     (accum),
    .test_en(scan_en),
    .gclk   (tag4_clk)
  );

  always_ff @(posedge tag4_clk) begin
    cand_valid <= tag3_valid;
    cand_rate <= tag3_rate;
    cand_dx <= tag3_dx;
    cand_dy <= tag3_dy;
    cand_first <= tag3_first;
    cand_last <= tag3_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_take <= 1'b0;
    end else begin
      cand_take <= accum && tag3_cand;
    end
  end

endmodule
