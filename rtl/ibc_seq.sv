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
  output logic                   left_valid,    // the left slot holds the left neighbour's rows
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

  function automatic logic [1:0] free_bank(input logic [1:0] bank);
    free_bank = bank - 2'd1;
  endfunction

  // bank b holds the needed word column whose low bits are b
  function automatic logic [3:0][1:0] bank_words(input logic [3:0] word);
    for (int b = 0; b < 4; b++) begin
      bank_words[b] = word[3:2] + 2'(2'(b) < word[1:0]);
    end
  endfunction

  // START
  // The head changes only with a pop or in an empty queue, and the tags and ctu_cfg only with
  // go, so none of them can change while the head's rows sit loaded in the next-block
  // register. Terms of the head are therefore registered while the rows load and are exact in
  // every cycle with go.
  cfg_t ctu_cfg;
  logic head_clk;
  logic new_ctu_q;
  logic [5:0] blk_ctu_x;
  logic [5:0] blk_ctu_y;
  logic left_follows;
  logic [1:0] clear_slots;
  logic [1:0] clear_slots_q;
  logic [1:0] inflight;      // blocks started whose result has not left
  logic go;
  logic row_end;             // the row register holds the group's last row
  logic group_end;           // the group is the block's last
  logic block_end;
  logic results_free;
  logic start_q;
  logic block_clk;
  logic ctu_clk;

  // blk_ctu_x and blk_ctu_y hold the current CTU's position, since every block of a CTU has it.
  assign new_ctu = !ctu_valid || head.new_ctu || head.tag != cur_tag || head.ctu_x != blk_ctu_x
                   || head.ctu_y != blk_ctu_y;
  assign block_end = rd_fire && row_end && group_end;
  assign results_free = inflight < 2'd2 || res_pop;
  assign go = head_valid && nb_ready && (!active || block_end) && results_free;
  assign pop = go;
  assign ctu_start = go && new_ctu_q;

  // A CTU that came straight after its left neighbour keeps the left bitmap. The encoder's
  // new_ctu bit says that it did not: CTUs were skipped before it.
  assign left_follows = ctu_valid && !head.new_ctu && head.tag == cur_tag + 2'd1
                        && 7'(head.ctu_x) == 7'(blk_ctu_x) + 7'd1 && head.ctu_y == blk_ctu_y;
  assign clear_slots = left_follows ? 2'b01 << head.tag[0] : 2'b11;
  assign clear = {2{go && new_ctu_q}} & clear_slots_q;

  // The lanes copy the next block in cycle S + 1 even when the first read is
  // held, because the next load may refill the next-block register from S + 2.
  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_valid <= 1'b0;
      left_valid <= 1'b0;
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
      if (go && new_ctu_q) begin
        left_valid <= clear_slots_q != 2'b11;
      end
      active <= go || (active && !block_end);
      inflight <= inflight + 2'(go) - 2'(res_pop);
      start_q <= go;
      cur_load <= start_q;
    end
  end

  ibc_clock_gate u_ctu_gate (
    .clk    (clk),
    .en     (go && new_ctu_q),
    .test_en(scan_en),
    .gclk   (ctu_clk)
  );

  always_ff @(posedge ctu_clk) begin
    ctu_cfg <= shadow;
  end

  // FIRST READ
  // Only the first read's column and row address are needed at the start. Bank b's word
  // column is bits 3:2 of word + 3 - b, so each bank adds the window's word column to a
  // constant of the head. Only the terms from the shadow are worked out in the start cycle.
  logic signed [9:0]     start_col_u;
  logic [5:0]            start_win_h_m1;
  logic [3:0][3:0]       head_bank_base;       // bx + 3 - b, with the slot in bit 3
  logic [3:0][3:0]       head_bank_base_q;
  logic [1:0]            head_free_base_q;     // bx - 1
  logic [3:0][1:0]       shadow_words;
  logic [1:0]            shadow_free;
  logic [5:0]            shadow_row_addr;
  logic [3:0][1:0]       ctu_words;
  logic [3:0][1:0]       ctu_words_q;
  logic [1:0]            ctu_free_q;
  logic [5:0]            ctu_row_addr_q;
  logic [3:0][1:0]       start_words;
  logic [1:0]            start_free;
  logic [5:0]            start_row_addr;

  assign start_col_u = 10'({head.bx, 3'd0}) + extend(new_ctu_q ? shadow.win_x : ctu_cfg.win_x);
  assign start_win_h_m1 = new_ctu_q ? shadow.win_h_m1 : ctu_cfg.win_h_m1;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head_bank_base[b] = {head.tag[0], 3'd0} + 4'(head.bx) + 4'(3 - b);
      shadow_words[b] = 2'((head_bank_base_q[b] + shadow.win_x[6:3]) >> 2);
      ctu_words[b] = 2'((head_bank_base[b] + ctu_cfg.win_x[6:3]) >> 2);
    end
  end

  assign shadow_free = head_free_base_q + shadow.win_x[4:3];
  assign shadow_row_addr = {head.by, 3'd0} + shadow.win_y[5:0];

  ibc_clock_gate u_head_gate (
    .clk    (clk),
    .en     (!nb_ready),
    .test_en(scan_en),
    .gclk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    new_ctu_q <= new_ctu;
    clear_slots_q <= clear_slots;
    head_bank_base_q <= head_bank_base;
    head_free_base_q <= head.bx[1:0] - 2'd1;
    ctu_words_q <= ctu_words;
    ctu_free_q <= head.bx[1:0] - 2'd1 + ctu_cfg.win_x[4:3];
    ctu_row_addr_q <= {head.by, 3'd0} + ctu_cfg.win_y[5:0];
  end

  assign start_words = new_ctu_q ? shadow_words : ctu_words_q;
  assign start_free = new_ctu_q ? shadow_free : ctu_free_q;
  assign start_row_addr = new_ctu_q ? shadow_row_addr : ctu_row_addr_q;

  // BLOCK COMMAND
  logic                blk_slot;
  logic [9:3]          blk_row_base;   // 8 by - 7 above its low bits, which are always 3'b001
  logic [7:0]          blk_pred_x;
  logic signed [9:0]   blk_pred_y7;    // pred_y + 7
  logic signed [9:0]   blk_pred_y7_neg;  // -(pred_y + 7)
  logic [7:0]          blk_lambda;
  logic signed [9:0]   blk_wf_max;
  logic                blk_new_slice;
  logic [5:0]          blk_row_addr;
  logic [6:0]          blk_row_before_last;

  ibc_clock_gate u_block_gate (
    .clk    (clk),
    .en     (go),
    .test_en(scan_en),
    .gclk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    blk_slot <= head.tag[0];
    blk_row_base <= 7'(head.by) - 7'd1;
    blk_pred_x <= head.pred_x;
    blk_pred_y7 <= extend(head.pred_y) + 10'sd7;
    blk_pred_y7_neg <= -10'sd7 - extend(head.pred_y);
    blk_lambda <= head.lambda;
    blk_wf_max <= extend(head.wf_lim) - 10'sd7;
    blk_ctu_x <= head.ctu_x;
    blk_ctu_y <= head.ctu_y;
    blk_new_slice <= head.new_slice;
    blk_row_addr <= start_row_addr;
    blk_row_before_last <= 7'(start_win_h_m1) + 7'd6;
  end

  // BLOCK CONSTANTS
  // Worked out in cycle S from the block command and ctu_cfg, which holds the block's copy by
  // then. The scan terms that the first read does not use are loaded in the same cycle.
  logic                term_clk;
  logic signed [9:0]   blk_row_v;
  logic [7:0]          blk_dy;
  logic signed [9:0]   blk_dyp;
  logic signed [9:0]   blk_ndyp;
  logic                blk_left_ok;
  logic signed [13:0]  blk_pic_max;
  logic signed [13:0]  blk_row_max;
  logic signed [9:0]   base_row_v;
  logic [7:0]          base_dy;
  logic signed [9:0]   base_dyp;
  logic signed [9:0]   base_ndyp;

  assign base_row_v = {blk_row_base, 3'b001} + extend(ctu_cfg.win_y);
  assign base_dy = ctu_cfg.win_y - 8'd7;
  assign base_dyp = extend(ctu_cfg.win_y) + blk_pred_y7_neg;
  assign base_ndyp = blk_pred_y7 - extend(ctu_cfg.win_y);

  ibc_clock_gate u_term_gate (
    .clk    (clk),
    .en     (start_q),
    .test_en(scan_en),
    .gclk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    blk_row_v <= base_row_v;
    blk_dy <= base_dy;
    blk_dyp <= base_dyp;
    blk_ndyp <= base_ndyp;
    blk_left_ok <= ctu_cfg.left_en && !blk_new_slice && !ctu_cfg.tile_col[blk_ctu_x] && blk_ctu_x != 6'd0;
    blk_pic_max <= 14'(ctu_cfg.pic_w) - 14'sd8 - 14'({blk_ctu_x, 6'd0});
    blk_row_max <= 14'(ctu_cfg.pic_h) - 14'sd8 - 14'({blk_ctu_y, 6'd0});
  end

  // BLOCK LIMITS
  // Folded in cycle S + 1 and first used at the first group's third read. A limit below the
  // region is clamped to one under it, which leaves every compare unchanged.
  logic                limit_clk;
  logic signed [7:0]   blk_col_max;  // last first column of a valid candidate
  logic signed [7:0]   blk_row_lim;  // last top row of a valid candidate
  logic signed [13:0]  wf_max_wide;
  logic                wf_first;       // the wavefront limit is the lowest of the three
  logic                pic_first;      // the picture limit is the lowest of the three
  logic signed [7:0]   col_max_next;
  logic signed [7:0]   row_lim_next;

  assign wf_max_wide = {{4{blk_wf_max[9]}}, blk_wf_max};
  assign wf_first = wf_max_wide < 14'sd56 && wf_max_wide <= blk_pic_max;
  assign pic_first = blk_pic_max < 14'sd56 && blk_pic_max < wf_max_wide;

  // all compares side by side, then one select
  always_comb begin
    col_max_next = 8'sd56;
    if (wf_first) begin
      col_max_next = wf_max_wide < -14'sd65 ? -8'sd65 : 8'(wf_max_wide);
    end else if (pic_first) begin
      col_max_next = blk_pic_max < -14'sd65 ? -8'sd65 : 8'(blk_pic_max);
    end
    row_lim_next = 8'sd56;
    if (blk_row_max < -14'sd1) begin
      row_lim_next = -8'sd1;
    end else if (blk_row_max < 14'sd56) begin
      row_lim_next = 8'(blk_row_max);
    end
  end

  ibc_clock_gate u_limit_gate (
    .clk    (clk),
    .en     (cur_load),
    .test_en(scan_en),
    .gclk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    blk_col_max <= col_max_next;
    blk_row_lim <= row_lim_next;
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
  logic                group_end_next;
  logic                first_group_next;
  logic [6:0]          row_next;
  logic                row_end_next;
  logic [5:0]          row_addr_next;
  logic signed [9:0]   row_v_next;
  logic [7:0]          row_dy_next;
  logic signed [9:0]   row_dyp_next;
  logic signed [9:0]   row_ndyp_next;

  logic                advance;        // the read of this cycle ends its group
  logic signed [9:0]   col_u_advance;
  logic [3:0]          word_advance;   // word column of the next group

  assign advance = rd_fire && row_end;
  assign col_u_advance = col_u + 10'(LANES);
  assign word_advance = {col_u_advance[6] ^ blk_slot, col_u_advance[5:3]};
  assign rd_col = {col_u[6] ^ blk_slot, col_u[5:0]};

  // The row and group ends are kept in registers: the row end is set by the read before the
  // last row, and a group end is known when its group starts.
  always_comb begin
    col_u_next = col_u;
    col_dx_next = col_dx;
    col_dxp_next = col_dxp;
    col_ndxp_next = col_ndxp;
    col_rem_next = col_rem;
    group_end_next = group_end;
    first_group_next = first_group;
    row_next = row;
    row_end_next = row_end;
    row_addr_next = row_addr;
    row_v_next = row_v;
    row_dy_next = row_dy;
    row_dyp_next = row_dyp;
    row_ndyp_next = row_ndyp;

    // read position
    if (go) begin
      col_u_next = start_col_u;
      first_group_next = 1'b1;
      row_next = 7'd0;
      row_end_next = 1'b0;
      row_addr_next = start_row_addr;
    end else if (advance) begin
      col_u_next = col_u_advance;
      first_group_next = 1'b0;
      row_next = 7'd0;
      row_end_next = 1'b0;
      row_addr_next = blk_row_addr;
    end else if (rd_fire) begin
      row_next = row + 7'd1;
      row_end_next = row == blk_row_before_last;
      row_addr_next = row_addr + 6'd1;
    end

    // candidate terms, loaded again in cycle S, so that a start leaves them free
    if (start_q) begin
      col_dx_next = ctu_cfg.win_x;
      col_dxp_next = extend(ctu_cfg.win_x) - extend(blk_pred_x);
      col_ndxp_next = extend(blk_pred_x) - extend(ctu_cfg.win_x);
      col_rem_next = 8'(ctu_cfg.win_w_m1) + 8'd1;
      group_end_next = 7'(ctu_cfg.win_w_m1) < 7'(LANES);
      row_v_next = base_row_v + 10'(rd_fire);
      row_dy_next = base_dy + 8'(rd_fire);
      row_dyp_next = base_dyp + 10'(rd_fire);
      row_ndyp_next = base_ndyp - 10'(rd_fire);
    end else if (advance) begin
      col_dx_next = col_dx + 8'(LANES);
      col_dxp_next = col_dxp + 10'(LANES);
      col_ndxp_next = col_ndxp - 10'(LANES);
      col_rem_next = col_rem - 8'(LANES);
      group_end_next = 8'(col_rem - 8'(LANES)) <= 8'(LANES);
      row_v_next = blk_row_v;
      row_dy_next = blk_dy;
      row_dyp_next = blk_dyp;
      row_ndyp_next = blk_ndyp;
    end else if (rd_fire) begin
      row_v_next = row_v + 10'sd1;
      row_dy_next = row_dy + 8'd1;
      row_dyp_next = row_dyp + 10'sd1;
      row_ndyp_next = row_ndyp - 10'sd1;
    end
  end

  ibc_clock_gate u_scan_gate (
    .clk    (clk),
    .en     (go || start_q || rd_fire),
    .test_en(scan_en),
    .gclk   (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    col_u <= col_u_next;
    col_dx <= col_dx_next;
    col_dxp <= col_dxp_next;
    col_ndxp <= col_ndxp_next;
    col_rem <= col_rem_next;
    group_end <= group_end_next;
    first_group <= first_group_next;
    row <= row_next;
    row_end <= row_end_next;
    row_addr <= row_addr_next;
    row_v <= row_v_next;
    row_dy <= row_dy_next;
    row_dyp <= row_dyp_next;
    row_ndyp <= row_ndyp_next;
  end

  // READ ENABLE AND HOLD
  // The read of the next cycle is decided here from registers, so the banks see only flop
  // outputs and a held read costs exactly one cycle. Each of the three ways the column can go
  // (a block start, the next group, the same group) has its free bank and hold worked out
  // ahead, and go and the group end only pick one.
  logic [1:0] free_start;
  logic [1:0] free_advance;
  logic [1:0] free_same;
  logic       clear_start;     // no row write pending on a needed bank
  logic       clear_advance;
  logic       clear_same;
  logic       reading_on;      // the block has reads after this cycle

  assign free_start = start_free;
  assign free_advance = free_bank(word_advance[1:0]);
  assign free_same = free_bank(rd_col[4:3]);
  assign clear_start = !(pend_valid && pend_bank != free_start);
  assign clear_advance = !(pend_valid && pend_bank != free_advance);
  assign clear_same = !(pend_valid && pend_bank != free_same);
  assign reading_on = active && !block_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_fire <= 1'b0;
      rd_en <= 4'd0;
      ref_load <= 1'b0;
      step <= 1'b0;
      accum <= 1'b0;
    end else begin
      if (go) begin
        rd_fire <= clear_start;
      end else if (advance) begin
        rd_fire <= reading_on && clear_advance;
      end else begin
        rd_fire <= reading_on && clear_same;
      end
      for (int b = 0; b < 4; b++) begin
        if (go) begin
          rd_en[b] <= clear_start && 2'(b) != free_start;
        end else if (advance) begin
          rd_en[b] <= reading_on && clear_advance && 2'(b) != free_advance;
        end else begin
          rd_en[b] <= reading_on && clear_same && 2'(b) != free_same;
        end
      end
      ref_load <= rd_fire;
      step <= ref_load;
      accum <= step;
    end
  end

  // row address and the word column of each bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (go) begin
        rd_addr[b] <= {start_row_addr, start_words[b]};
      end else if (advance) begin
        rd_addr[b] <= {blk_row_addr, bank_words(word_advance)[b]};
      end else begin
        rd_addr[b] <= {row_addr + 6'(rd_fire), bank_words(rd_col[6:3])[b]};
      end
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
  // The column range is taken at the group's third read and the other column terms at its
  // fourth, after the snapshot and the block limits, and all of them are used from read 7 on.
  logic                   range_clk;
  logic                   group_clk;
  logic [7:0]             group_lambda;
  logic [7:0]             group_dx;
  logic [LANES-1:0]       row_valid;
  logic [LANES-1:0][4:0]  row_rate_len;

  ibc_clock_gate u_range_gate (
    .clk    (clk),
    .en     (rd_fire && row == 7'd2),
    .test_en(scan_en),
    .gclk   (range_clk)
  );

  ibc_clock_gate u_group_gate (
    .clk    (clk),
    .en     (rd_fire && row == 7'd3),
    .test_en(scan_en),
    .gclk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_lambda <= ctu_cfg.rate_en ? blk_lambda : 8'd0;
    group_dx <= col_dx;
  end

  ibc_valid #(
    .LANES(LANES)
  ) u_valid (
    .range_clk (range_clk),
    .group_clk (group_clk),
    .col_u     (col_u),
    .col_offset(rd_col[2:0]),
    .col_rem   (col_rem),
    .col_dx    (col_dx),
    .col_dxp   (col_dxp),
    .col_ndxp  (col_ndxp),
    .snapshot  (snapshot),
    .left_ok   (blk_left_ok),
    .col_max   (blk_col_max),
    .row_v     (row_v),
    .row_dy    (row_dy),
    .row_dyp   (row_dyp),
    .row_ndyp  (row_ndyp),
    .row_lim   (blk_row_lim),
    .valid     (row_valid),
    .rate_len  (row_rate_len)
  );

  // TAG PIPELINE
  // The rate term lambda * rate_len / 8 is built over three stages: tag2 takes lambda times
  // bits 1:0 of the rate length, tag3 adds bit 2 and drops the three low bits, and the last
  // stage adds lambda times bits 4:3, a whole multiple of 8, so the sum is exact. rate_len is
  // at most 19, so bits 4:3 are never both set. group_lambda holds through all three stages
  // of a candidate: the next group's fourth read is four reads after a group's last at the
  // earliest.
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
  logic [LANES-1:0][9:0] tag2_rate_low;     // lambda * rate_len[1:0]
  logic [LANES-1:0][2:0] tag2_len_high;     // rate_len[4:2]
  logic [7:0]            tag2_dx;
  logic [7:0]            tag2_dy;
  logic                  tag2_cand;
  logic                  tag2_first;
  logic                  tag2_last;
  logic [LANES-1:0]      tag3_valid;
  logic [LANES-1:0][7:0] tag3_rate_low;     // lambda * rate_len[2:0] / 8
  logic [LANES-1:0][1:0] tag3_len_high;     // rate_len[4:3]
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
      tag2_rate_low[l] <= 10'(group_lambda) * 10'(tag1_rate_len[l][1:0]);
      tag2_len_high[l] <= tag1_rate_len[l][4:2];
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
    for (int l = 0; l < LANES; l++) begin
      tag3_rate_low[l] <= 8'((11'(tag2_rate_low[l]) + (tag2_len_high[l][0] ? {1'b0, group_lambda, 2'd0} : 11'd0)) >> 3);
      tag3_len_high[l] <= tag2_len_high[l][2:1];
    end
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
    for (int l = 0; l < LANES; l++) begin
      cand_rate[l] <= 10'(tag3_rate_low[l]) + (tag3_len_high[l][1] ? {1'b0, group_lambda, 1'b0} : tag3_len_high[l][0] ? 10'(group_lambda) : 10'd0);
    end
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
