`timescale 1ns/1ps

package gyongyos_ibc_tb_pkg;

  // LIMITS
  localparam int MAX_BLOCKS = 4096;
  localparam int MAX_CTUS   = 1024;
  localparam int CTU_RING   = 8;
  localparam int NEVER      = 32'h3fff_ffff;

  // SEARCH LOAD HISTORY
  localparam int LOAD_UNKNOWN = 0;    // figures from before the first reset seen
  localparam int LOAD_RESET   = 1;    // cleared by a core reset
  localparam int LOAD_FIRST   = 2;    // CTU start with no complete CTU before it
  localparam int LOAD_CTU     = 3;    // CTU start that takes the figures of the CTU before it
  localparam int LOAD_SETTLE  = 48;   // clk cycles from a change or a reset to a fixed read

  // REGISTER IMAGE
  typedef struct packed {
    logic [31:0] mode;
    logic [31:0] win_pos;
    logic [31:0] win_size;
    logic [31:0] pic_size;
    logic [31:0] tile0;
    logic [31:0] tile1;
  } regs_t;

  localparam regs_t REGS_DEFAULT = '{
    mode:     32'h0000_0003,
    win_pos:  32'h0000_f8c0,
    win_size: 32'h0000_0f3f,
    pic_size: 32'h0438_0780,
    tile0:    32'h0000_0000,
    tile1:    32'h0000_0000
  };

  function automatic regs_t regs_mask(regs_t r);
    r.mode     = r.mode & 32'h0000_0003;
    r.win_pos  = r.win_pos & 32'h0000_ffff;
    r.win_size = r.win_size & 32'h0000_3f7f;
    r.pic_size = r.pic_size & 32'h1fff_1fff;
    return r;
  endfunction

  function automatic logic [31:0] regs_field(regs_t r, int index);
    case (index)
      0: return r.mode;
      1: return r.win_pos;
      2: return r.win_size;
      3: return r.pic_size;
      4: return r.tile0;
      default: return r.tile1;
    endcase
  endfunction

  // ARITHMETIC
  function automatic int sext8(logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int golomb_length(int value);
    int code;
    int bits;
    code = value > 0 ? 2 * value - 1 : -2 * value;
    code = code + 1;
    bits = 0;
    while (code > 1) begin
      code = code >> 1;
      bits++;
    end
    return 2 * bits + 1;
  endfunction

  function automatic int floor8(int value);
    return ((value + 1024) >> 3) - 128;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] a);
    /* verilator no_inline_task */
    a = a ^ (a >> 16);
    a = a * 32'h7feb_352d;
    a = a ^ (a >> 15);
    a = a * 32'h846c_a68b;
    a = a ^ (a >> 16);
    return a;
  endfunction

  // Screen-like content: flat areas, repeated glyphs on a 6-pixel pitch, noise and ramps
  function automatic logic [7:0] picture(int seed, int x, int y);
    /* verilator no_inline_task */
    logic [31:0] region;
    logic [31:0] glyph;
    region = mix(32'(seed * 977 + (x >> 4) * 131 + (y >> 4) * 7919 + 12345));
    case (region[1:0])
      2'd0: return region[15:8];
      2'd1: begin
        glyph = mix(32'(seed + (x / 6) * 17 + (y / 8) * 1031)) & 32'h3;
        glyph = mix(glyph * 64 + 32'((x % 6) * 8 + (y % 8)));
        return glyph[0] ? region[23:16] : region[31:24];
      end
      2'd2: return 8'(mix(32'(seed) ^ 32'(x * 4099 + y * 65537)));
      default: return 8'(x * 3 + y * 5 + int'(region[7:0]));
    endcase
  endfunction

  function automatic logic [7:0] reconstruction(int seed, int x, int y);
    /* verilator no_inline_task */
    logic [7:0] value;
    logic [31:0] noise;
    value = picture(seed, x, y);
    noise = mix(32'(seed * 31 + x * 7 + y * 8191 + 99));
    if (noise[3:0] == 4'd0)
      value = value ^ 8'd1;
    return value;
  endfunction

  function automatic logic [127:0] org_beat_of(int seed, int cx, int cy, int n);
    /* verilator no_inline_task */
    logic [127:0] beat;
    for (int i = 0; i < 16; i++)
      beat[8 * i +: 8] = picture(seed, 64 * cx + 16 * (n % 4) + i, 64 * cy + n / 4);
    return beat;
  endfunction

  function automatic logic [63:0] org_word_of(int seed, int cx, int cy, int wcol, int row);
    /* verilator no_inline_task */
    logic [63:0] word;
    for (int i = 0; i < 8; i++)
      word[8 * i +: 8] = picture(seed, 64 * cx + 8 * wcol + i, 64 * cy + row);
    return word;
  endfunction

  function automatic logic [63:0] rec_word_of(int seed, int cx, int cy, int wcol, int row);
    /* verilator no_inline_task */
    logic [63:0] word;
    for (int i = 0; i < 8; i++)
      word[8 * i +: 8] = reconstruction(seed, 64 * cx + 8 * wcol + i, 64 * cy + row);
    return word;
  endfunction

  // RANDOM NUMBERS
  class prng;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 64'd0)
        state = 64'd1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 32'd100) < percent;
    endfunction
  endclass

  // SCOREBOARD
  class ibc_scoreboard;
    int lanes;
    bit log_on;
    int cycle;
    int errors;

    // reset tracking
    bit arm_allowed;
    bit armed;
    bit running;
    bit prev_in_reset;
    int run_since;
    int session;
    int axil_run_clk;

    // configuration history
    regs_t regfile;
    regs_t cfg_value [$];
    int    cfg_cycle [$];
    regs_t pend_value [$];
    int    pend_cycle [$];
    int    free_lo [$];
    int    free_hi [$];
    int    ctu_start_cycles [$];
    regs_t cur_regs;

    // blocks since the core reset
    int nblk;
    int nload;
    int nstart;
    int nres;
    int nnew;
    logic [63:0]  cmd       [MAX_BLOCKS];
    int           acc       [MAX_BLOCKS];
    int           load      [MAX_BLOCKS];
    int           start     [MAX_BLOCKS];
    int           last_read [MAX_BLOCKS];
    int           res_cycle [MAX_BLOCKS];
    int           ctu_of    [MAX_BLOCKS];
    bit           new_ctu   [MAX_BLOCKS];
    regs_t        blk_cfg   [MAX_BLOCKS];
    logic [159:0] expected  [MAX_BLOCKS];

    // original intake
    int beat_count;
    bit long_ctu;
    int write_buf;
    bit buf_full [2];
    int buf_free_since [2];
    int buf_switch;
    int nwhole;
    int whole_end [MAX_CTUS];
    logic [127:0] ctu_data [CTU_RING][256];

    // reconstructed rows in flight, indexed by acceptance cycle modulo 4
    bit          row_valid [4];
    logic [10:0] row_addr  [4];
    logic [63:0] row_data  [4];
    int          last_row_cycle;

    // tags and bitmaps
    bit ctu_valid;
    bit left_valid;
    int cur_tag;
    int cur_cx;
    int cur_cy;
    logic [63:0] bitmap [2];
    logic [63:0] top_kept [2];
    int  set_by [2][64];
    bit  set_pending;
    int  set_slot;
    int  set_cell;
    int  set_row;
    bit  set_now;
    int  set_now_slot;

    // reference memory, kept over core resets
    logic [7:0] refmem  [64][128];
    bit         written [64][128];

    // read state of the searching block
    bit reading;
    int rd_blk;
    int rd_group;
    int rd_index;
    int rd_groups;
    int rd_reads;
    int rd_slot;
    int win_x;
    int win_y;
    int win_w;
    int win_h;
    int group_first [128];
    bit cand_valid [6][64];
    logic [7:0] ref_rows  [71][13];
    bit         ref_known [71][13];
    logic [7:0] cur_pix [8][8];
    int best_cost [5];
    int best_x [5];
    int best_y [5];

    // status counts
    int blocks_done;
    int rows_dropped;
    int ctus_discarded;

    // search load figures and reset windows
    int          load_busy;          // sums of the CTU under way
    int          load_held;
    int          load_busy_last;     // unsaturated figures taken at the last CTU start
    int          load_held_last;
    int          load_at   [$];      // cycle from which each value holds
    logic [31:0] load_fig  [$];
    int          load_kind [$];
    bit          load_seen [$];      // a fixed read returned it
    int          reset_from [$];     // both domains, in clk cycles
    int          reset_to   [$];     // NEVER while the reset lasts
    int          core_window;
    int          core_entry;         // first cycle of the last core reset
    int          axil_window;
    bit          axil_recheck;       // an AXI4-Lite reset ended since the last fixed read

    // port check state
    bit prev_res_valid;
    bit prev_res_ready;
    logic [159:0] prev_res_data;
    bit cmd_seen_ready;
    int cmd_room_cycles;

    // scenario counts
    int cnt_holds;
    int cnt_set_cancelled;
    int cnt_set_refused;
    int cnt_left_rows;
    int cnt_left_dropped;      // rows of the left tag with no valid left slot
    int cnt_stale_rows;
    int cnt_bit_starts;        // CTU starts that only the new_ctu bit makes
    int cnt_bit_marks;         // new_ctu bits on commands that start a CTU anyway
    int cnt_bit_clears;        // right neighbours whose left slot the new_ctu bit clears
    int cnt_tag_jumps;
    int cnt_ctu_starts;
    int cnt_set_at_f3;
    int cnt_res_stalls;
    int cnt_valid_cands;
    int cnt_results;
    int max_offer_latency;     // cycles from a block's last read to its first offer, queue ahead empty
    int offer_seen_for;
    int cnt_load_reads;
    int cnt_load_fixed;
    int cnt_load_unknown;        // reads whose allowed values include figures the bench never knew
    int cnt_load_ctus;           // CTU starts that take figures
    int cnt_load_ctus_seen;
    int cnt_load_missed;
    int cnt_load_excused;        // missed because a core reset followed within a read's reach
    int cnt_load_resets_seen;    // core resets whose cleared figures a fixed read returned
    int cnt_load_axil_seen;      // AXI4-Lite resets followed by a fixed read
    int cnt_load_busy_sat;       // fixed reads with busy at 0xFFFF
    int cnt_load_held_sat;
    int cnt_load_old;            // reads within 48 cycles of a CTU start that returned the old figures
    int cnt_load_new;            // and those that returned the new ones, where the two differ
    int cnt_load_cleared;        // core resets that cleared figures other than 0

    function new();
      lanes = 4;
      log_on = 0;
      cycle = 0;
      errors = 0;
      arm_allowed = 1;
      armed = 0;
      running = 0;
      prev_in_reset = 0;
      run_since = 0;
      session = 0;
      axil_run_clk = 0;
      regfile = REGS_DEFAULT;
      cur_regs = REGS_DEFAULT;
      for (int v = 0; v < 64; v++)
        for (int u = 0; u < 128; u++) begin
          refmem[v][u] = 8'd0;
          written[v][u] = 1'b0;
        end
      cnt_holds = 0;
      cnt_set_cancelled = 0;
      cnt_set_refused = 0;
      cnt_left_rows = 0;
      cnt_left_dropped = 0;
      cnt_stale_rows = 0;
      cnt_bit_starts = 0;
      cnt_bit_marks = 0;
      cnt_bit_clears = 0;
      cnt_tag_jumps = 0;
      cnt_ctu_starts = 0;
      cnt_set_at_f3 = 0;
      cnt_res_stalls = 0;
      cnt_valid_cands = 0;
      cnt_results = 0;
      max_offer_latency = 0;
      cnt_load_reads = 0;
      cnt_load_fixed = 0;
      cnt_load_unknown = 0;
      cnt_load_ctus = 0;
      cnt_load_ctus_seen = 0;
      cnt_load_missed = 0;
      cnt_load_excused = 0;
      cnt_load_resets_seen = 0;
      cnt_load_axil_seen = 0;
      cnt_load_busy_sat = 0;
      cnt_load_held_sat = 0;
      cnt_load_old = 0;
      cnt_load_new = 0;
      cnt_load_cleared = 0;
      load_busy_last = 0;
      load_held_last = 0;
      core_window = -1;
      core_entry = 0;
      axil_window = -1;
      axil_recheck = 0;
      load_at.push_back(0);
      load_fig.push_back('0);
      load_kind.push_back(LOAD_UNKNOWN);
      load_seen.push_back(1'b1);
      reset_core_state();
    endfunction

    function void fail(string text);
      $display("ERROR cycle %0d: %s", cycle, text);
      errors++;
    endfunction

    // A core reset drops everything except the memories and the register file
    function void reset_core_state();
      offer_seen_for = -1;
      nblk = 0;
      nload = 0;
      nstart = 0;
      nres = 0;
      nnew = 0;
      beat_count = 0;
      long_ctu = 0;
      write_buf = 0;
      buf_full[0] = 0;
      buf_full[1] = 0;
      buf_free_since[0] = cycle;
      buf_free_since[1] = cycle;
      buf_switch = cycle;
      nwhole = 0;
      for (int s = 0; s < 4; s++)
        row_valid[s] = 0;
      last_row_cycle = -1;
      ctu_valid = 0;
      left_valid = 0;
      cur_tag = 0;
      bitmap[0] = '0;
      bitmap[1] = '0;
      top_kept[0] = '0;
      top_kept[1] = '0;
      set_pending = 0;
      reading = 0;
      blocks_done = 0;
      rows_dropped = 0;
      ctus_discarded = 0;
      prev_res_valid = 0;
      prev_res_ready = 0;
      prev_res_data = '0;
      cmd_seen_ready = 0;
      cmd_room_cycles = 0;
      ctu_start_cycles.delete();
      load_busy = 0;
      load_held = 0;
    endfunction

    // CONFIGURATION
    function void add_cfg(int from, regs_t value);
      pend_value.push_back(regs_mask(value));
      pend_cycle.push_back(from);
    endfunction

    function void add_free(int low, int high);
      free_lo.push_back(low);
      free_hi.push_back(high);
      foreach (ctu_start_cycles[i])
        if (ctu_start_cycles[i] >= low && ctu_start_cycles[i] < high)
          fail($sformatf("bench: CTU start in cycle %0d falls in the free configuration window %0d to %0d",
                         ctu_start_cycles[i], low, high - 1));
    endfunction

    function regs_t config_at(int c);
      for (int i = cfg_value.size() - 1; i >= 0; i--)
        if (cfg_cycle[i] <= c)
          return cfg_value[i];
      return REGS_DEFAULT;
    endfunction

    function void log_cfg(int c, regs_t r);
      if (log_on)
        $display("EV %0d CFG %h %h %h %h %h %h", c, r.mode, r.win_pos, r.win_size, r.pic_size, r.tile0, r.tile1);
    endfunction

    // SEARCH LOAD
    function int load_sat(int value);
      return value > 65535 ? 65535 : value;
    endfunction

    function int load_last();
      return load_at.size() - 1;
    endfunction

    // A CTU start whose figures no fixed read returned is a miss, unless a core reset came before
    // a read could be accepted.
    function void load_change(int c, logic [31:0] value, int kind);
      int last;
      last = load_last();
      if (load_kind[last] == LOAD_CTU && !load_seen[last]) begin
        if (kind == LOAD_RESET && c < load_at[last] + LOAD_SETTLE + 32)
          cnt_load_excused++;
        else begin
          cnt_load_missed++;
          $display("NOTE cycle %0d: no fixed STAT_LOAD read returned %h, the figures taken in cycle %0d",
                   c, load_fig[last], load_at[last]);
        end
      end
      load_at.push_back(c);
      load_fig.push_back(value);
      load_kind.push_back(kind);
      load_seen.push_back(1'b0);
      if (kind == LOAD_CTU)
        cnt_load_ctus++;
    endfunction

    // figures taken at the last CTU start
    function void load_close();
      int last;
      last = load_last();
      if (load_kind[last] == LOAD_CTU && !load_seen[last]) begin
        cnt_load_missed++;
        $display("NOTE cycle %0d: no fixed STAT_LOAD read returned %h, the figures taken in cycle %0d",
                 cycle, load_fig[last], load_at[last]);
      end
    endfunction

    function int load_settled();
      int settled;
      settled = load_at[load_last()];
      foreach (reset_to[i])
        if (reset_to[i] > settled)
          settled = reset_to[i];
      return settled;
    endfunction

    function bit load_fixed(int c);
      return load_kind[load_last()] != LOAD_UNKNOWN && c >= load_settled() + LOAD_SETTLE;
    endfunction

    function bit load_check_due(int c);
      int last;
      last = load_last();
      return (!load_seen[last] || axil_recheck) && load_fixed(c);
    endfunction

    function bit load_check_pending();
      return load_kind[load_last()] == LOAD_CTU && !load_seen[load_last()];
    endfunction

    function bit load_seen_at(int c);
      for (int i = load_last(); i >= 0; i--)
        if (load_at[i] == c)
          return load_seen[i];
      return 0;
    endfunction

    // 1 when the figures held value in some cycle from low to high, 2 when part of that span
    // lies before the first reset that the bench saw, 0 otherwise
    function int load_held_between(int low, int high, logic [31:0] value);
      int first;
      first = -1;
      for (int i = 0; i <= load_last(); i++)
        if (load_at[i] <= low)
          first = i;
      if (first < 0)
        return 2;
      for (int i = first; i <= load_last() && load_at[i] <= high; i++) begin
        if (load_kind[i] == LOAD_UNKNOWN)
          return 2;
        if (load_fig[i] == value)
          return 1;
      end
      return 0;
    endfunction

    // A read that is not fixed returns figures held in the 48 cycles before it. Within 48 cycles
    // of a reset it can also return 0, or figures held in the 48 cycles before that reset began.
    function int load_allowed(int c, logic [31:0] value);
      int low;
      bit after_reset;
      low = c - LOAD_SETTLE;
      after_reset = 0;
      foreach (reset_from[i])
        if (reset_to[i] + LOAD_SETTLE > c && reset_from[i] <= c) begin
          after_reset = 1;
          if (reset_from[i] - LOAD_SETTLE < low)
            low = reset_from[i] - LOAD_SETTLE;
        end
      if (after_reset && value == 32'd0)
        return 1;
      return load_held_between(low, c, value);
    endfunction

    // figures held in the 48 cycles before the last core reset began
    function int load_before_core_reset(logic [31:0] value);
      return load_held_between(core_entry - LOAD_SETTLE, core_entry - 1, value);
    endfunction

    // STAT_LOAD read taken in cycle c, 1 when its outcome is fixed
    function bit load_read(int c, logic [31:0] value);
      int last;
      last = load_last();
      cnt_load_reads++;
      if (load_fixed(c)) begin
        cnt_load_fixed++;
        if (log_on)
          $display("EV %0d LOAD %h", c, value);
        if (value != load_fig[last])
          fail($sformatf("STAT_LOAD read in cycle %0d returned busy %0d held %0d, expected busy %0d held %0d (figures from cycle %0d)",
                         c, value[15:0], value[31:16], load_fig[last][15:0], load_fig[last][31:16], load_at[last]));
        if (!load_seen[last] && load_kind[last] == LOAD_CTU)
          cnt_load_ctus_seen++;
        if (!load_seen[last] && load_kind[last] == LOAD_RESET)
          cnt_load_resets_seen++;
        if (axil_recheck)
          cnt_load_axil_seen++;
        if (value[15:0] == 16'hffff)
          cnt_load_busy_sat++;
        if (value[31:16] == 16'hffff)
          cnt_load_held_sat++;
        load_seen[last] = 1'b1;
        axil_recheck = 0;
        return 1;
      end
      if (load_kind[last] == LOAD_CTU && load_fig[last] != load_fig[last - 1] && c < load_at[last] + LOAD_SETTLE) begin
        if (value == load_fig[last])
          cnt_load_new++;
        else if (value == load_fig[last - 1])
          cnt_load_old++;
      end
      case (load_allowed(c, value))
        0: fail($sformatf("STAT_LOAD read in cycle %0d returned busy %0d held %0d, figures that the core did not hold in the cycles allowed",
                          c, value[15:0], value[31:16]));
        2: cnt_load_unknown++;
        default: ;
      endcase
      return 0;
    endfunction

    function void axil_reset_begin(int c);
      axil_window = reset_from.size();
      reset_from.push_back(c - 1);
      reset_to.push_back(NEVER);
    endfunction

    function void axil_reset_end(int c);
      if (axil_window >= 0)
        reset_to[axil_window] = c + 1;
      axil_window = -1;
      axil_recheck = 1;
    endfunction

    // GEOMETRY
    function int group_column(int k, int g);
      return (8 * int'(cmd[k][4:2]) + win_x + g * lanes + 64 * rd_slot) & 127;
    endfunction

    function bit bank_needed(int k, int g, int bank);
      int w0;
      w0 = group_column(k, g) >> 3;
      return bank == (w0 & 3) || bank == ((w0 + 1) & 3) || bank == ((w0 + 2) & 3);
    endfunction

    function int needed_mask();
      int w0;
      if (!reading)
        return 0;
      w0 = group_column(rd_blk, rd_group) >> 3;
      return (1 << (w0 & 3)) | (1 << ((w0 + 1) & 3)) | (1 << ((w0 + 2) & 3));
    endfunction

    function int reads_left();
      if (!reading)
        return 0;
      return (rd_groups - rd_group) * rd_reads - rd_index;
    endfunction

    // First read of group g of the searching block, given the rows already accepted and one more
    // row on extra_bank accepted in cycle extra_cycle (none when extra_cycle is negative).
    function int predict_first_read(int g, int extra_cycle, int extra_bank);
      int grp;
      int idx;
      int bank;
      if (!reading)
        return -1;
      grp = rd_group;
      idx = rd_index;
      if (grp > g || (grp == g && idx > 0))
        return group_first[g];
      for (int x = cycle + 1; x < cycle + 200000; x++) begin
        bank = -1;
        if (x - 2 >= cycle - 1 && x - 2 <= cycle && row_valid[(x - 2) & 3])
          bank = int'(row_addr[(x - 2) & 3][1:0]);
        if (x - 2 == extra_cycle)
          bank = extra_bank;
        if (bank < 0 || !bank_needed(rd_blk, grp, bank)) begin
          if (idx == 0 && grp == g)
            return x;
          idx++;
          if (idx == rd_reads) begin
            idx = 0;
            grp++;
            if (grp >= rd_groups)
              return -1;
          end
        end
      end
      return -1;
    endfunction

    function bit idle();
      return nres == nblk && !reading && !row_valid[0] && !row_valid[1] && !row_valid[2] && !row_valid[3];
    endfunction

    function bit ctu_starts_pending();
      for (int k = nstart; k < nblk; k++)
        if (new_ctu[k])
          return 1;
      return 0;
    endfunction

    // SCHEDULE
    function void try_load(int c);
      int k;
      int j;
      if (nload >= nblk)
        return;
      k = nload;
      if (acc[k] + 2 > c)
        return;
      if (new_ctu[k]) begin
        j = ctu_of[k];
        if (j >= nwhole || whole_end[j] + 2 > c)
          return;
      end
      if (k > 0) begin
        if (load[k - 1] + 8 > c)
          return;
        if (start[k - 1] < 0 || start[k - 1] + 1 > c)
          return;
      end
      load[k] = c;
      if (new_ctu[k] && ctu_of[k] >= 1) begin
        buf_full[(ctu_of[k] - 1) & 1] = 0;
        buf_free_since[(ctu_of[k] - 1) & 1] = c;
      end
      nload++;
    endfunction

    function void ctu_start(int c, int k);
      int tag;
      bit follows;
      bit keep_left;
      tag = int'(cmd[k][1:0]);
      if (ctu_valid) begin
        load_busy_last = load_busy;
        load_held_last = load_held;
        load_change(c, {16'(load_sat(load_held)), 16'(load_sat(load_busy))}, LOAD_CTU);
      end else
        load_change(c, 32'd0, LOAD_FIRST);
      load_busy = 0;
      load_held = 0;
      // A new_ctu bit says that CTUs were skipped, so even a right neighbour keeps no left slot
      follows = ctu_valid && cur_tag == ((tag + 3) & 3) && int'(cmd[k][13:8]) == cur_cx + 1
                && int'(cmd[k][19:14]) == cur_cy;
      keep_left = follows && !cmd[k][53];
      if (follows && cmd[k][53])
        cnt_bit_clears++;
      if (ctu_valid && !keep_left)
        cnt_tag_jumps++;
      if (keep_left) begin
        if (set_now && set_now_slot == (tag & 1))
          cnt_set_cancelled++;
        bitmap[tag & 1] = '0;
        top_kept[tag & 1] = '0;
      end else begin
        if (set_now)
          cnt_set_cancelled++;
        bitmap[0] = '0;
        bitmap[1] = '0;
        top_kept[0] = '0;
        top_kept[1] = '0;
      end
      cur_tag = tag;
      left_valid = keep_left;
      cur_cx = int'(cmd[k][13:8]);
      cur_cy = int'(cmd[k][19:14]);
      ctu_valid = 1;
      cur_regs = config_at(c);
      ctu_start_cycles.push_back(c);
      foreach (free_lo[i])
        if (c >= free_lo[i] && c < free_hi[i])
          fail($sformatf("bench: CTU start of block %0d in cycle %0d falls in the free configuration window %0d to %0d",
                         k, c, free_lo[i], free_hi[i] - 1));
      cnt_ctu_starts++;
    endfunction

    function void begin_block(int k);
      regs_t r;
      int bx;
      int by;
      int ring;
      int px;
      r = cur_regs;
      blk_cfg[k] = r;
      win_x = sext8(r.win_pos[7:0]);
      win_y = sext8(r.win_pos[15:8]);
      win_w = int'(r.win_size[6:0]) + 1;
      win_h = int'(r.win_size[13:8]) + 1;
      rd_groups = (win_w + lanes - 1) / lanes;
      rd_reads = win_h + 7;
      rd_slot = int'(cmd[k][0]);
      bx = int'(cmd[k][4:2]);
      by = int'(cmd[k][7:5]);
      ring = ctu_of[k] % CTU_RING;
      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++) begin
          px = 8 * bx + x;
          cur_pix[y][x] = ctu_data[ring][(8 * by + y) * 4 + px / 16][8 * (px % 16) +: 8];
        end
      for (int p = 0; p < 5; p++) begin
        best_cost[p] = 65535;
        best_x[p] = 0;
        best_y[p] = 0;
      end
      reading = 1;
      rd_blk = k;
      rd_group = 0;
      rd_index = 0;
    endfunction

    function void try_start(int c);
      int k;
      if (nstart >= nload)
        return;
      k = nstart;
      if (load[k] + 9 > c)
        return;
      if (k > 0 && (last_read[k - 1] < 0 || last_read[k - 1] + 1 > c))
        return;
      if (k > 1 && (res_cycle[k - 2] < 0 || res_cycle[k - 2] + 2 > c))
        return;
      start[k] = c;
      nstart++;
      if (new_ctu[k])
        ctu_start(c, k);
      begin_block(k);
    endfunction

    // VALIDITY OF ONE GROUP AT ITS FIRST READ
    function void snapshot(int k, int g, int f);
      regs_t r;
      int bx, by, cx, cy, wf, pic_w, pic_h;
      bit left_en, new_slice;
      logic [63:0] tile;
      int dx, dy, u, v, cell_index, slot;
      bit ok, late;
      r = blk_cfg[k];
      left_en = r.mode[1];
      pic_w = int'(r.pic_size[12:0]);
      pic_h = int'(r.pic_size[28:16]);
      tile = {r.tile1, r.tile0};
      bx = int'(cmd[k][4:2]);
      by = int'(cmd[k][7:5]);
      cx = int'(cmd[k][13:8]);
      cy = int'(cmd[k][19:14]);
      wf = sext8(cmd[k][51:44]);
      new_slice = cmd[k][52];
      for (int l = 0; l < lanes; l++)
        for (int row = 0; row < win_h; row++) begin
          dx = win_x + g * lanes + l;
          dy = win_y + row;
          u = 8 * bx + dx;
          v = 8 * by + dy;
          ok = g * lanes + l < win_w;
          ok = ok && u >= -64 && u + 7 <= 63 && v >= 0 && v + 7 <= 63;
          ok = ok && 64 * cx + u >= 0 && 64 * cx + u + 7 < pic_w && 64 * cy + v + 7 < pic_h;
          if (u < 0)
            ok = ok && left_en && !new_slice && !tile[cx];
          ok = ok && u + 7 <= wf;
          ok = ok && !(dx > -8 && dx < 8 && dy > -8 && dy < 8);
          late = 0;
          if (ok)
            for (int cr = v >> 3; cr <= (v + 7) >> 3; cr++)
              for (int cc = floor8(u); cc <= floor8(u + 7); cc++) begin
                slot = cc < 0 ? rd_slot ^ 1 : rd_slot;
                cell_index = cr * 8 + (cc < 0 ? cc + 8 : cc);
                if (!bitmap[slot][cell_index])
                  ok = 0;
                else if (set_by[slot][cell_index] == f - 3)
                  late = 1;
              end
          cand_valid[l][row] = ok;
          if (ok && late)
            cnt_set_at_f3++;
        end
    endfunction

    // SAD AND COST OF ONE GROUP
    function void finish_group(int k, int g);
      regs_t r;
      int lambda, pred_x, pred_y, dx, dy, term, d, cost;
      int q [4];
      int sad [5];
      r = blk_cfg[k];
      lambda = r.mode[0] ? int'(cmd[k][43:36]) : 0;
      pred_x = sext8(cmd[k][27:20]);
      pred_y = sext8(cmd[k][35:28]);
      for (int row = 0; row < win_h; row++)
        for (int l = 0; l < lanes; l++) begin
          if (!cand_valid[l][row])
            continue;
          cnt_valid_cands++;
          for (int i = 0; i < 4; i++)
            q[i] = 0;
          for (int y = 0; y < 8; y++)
            for (int x = 0; x < 8; x++) begin
              if (!ref_known[row + y][l + x])
                fail($sformatf("bench: block %0d reads reference memory that was never written", k));
              d = int'(cur_pix[y][x]) - int'(ref_rows[row + y][l + x]);
              if (d < 0)
                d = -d;
              q[(y >> 2) * 2 + (x >> 2)] += d;
            end
          sad[0] = q[0] + q[1] + q[2] + q[3];
          sad[1] = q[0] + q[1];
          sad[2] = q[2] + q[3];
          sad[3] = q[0] + q[2];
          sad[4] = q[1] + q[3];
          dx = win_x + g * lanes + l;
          dy = win_y + row;
          term = (lambda * (golomb_length(dx - pred_x) + golomb_length(dy - pred_y))) >> 4;
          for (int p = 0; p < 5; p++) begin
            cost = sad[p] + term;
            if (cost > 65535)
              cost = 65535;
            if (cost < best_cost[p]) begin
              best_cost[p] = cost;
              best_x[p] = dx;
              best_y[p] = dy;
            end
          end
        end
    endfunction

    function logic [159:0] pack_result();
      logic [159:0] value;
      for (int p = 0; p < 5; p++)
        value[32 * p +: 32] = {16'(best_cost[p]), 8'(best_y[p]), 8'(best_x[p])};
      return value;
    endfunction

    // READ OF THIS CYCLE
    function void do_read(int c);
      int k;
      int p;
      int s;
      int v;
      k = rd_blk;
      s = (c - 2) & 3;
      if (row_valid[s] && bank_needed(k, rd_group, int'(row_addr[s][1:0]))) begin
        cnt_holds++;
        return;
      end
      p = group_column(k, rd_group);
      if (rd_index == 0) begin
        group_first[rd_group] = c;
        snapshot(k, rd_group, c);
      end
      v = (8 * int'(cmd[k][7:5]) + win_y + rd_index) & 63;
      for (int x = 0; x < lanes + 7; x++) begin
        ref_rows[rd_index][x] = refmem[v][(p + x) & 127];
        ref_known[rd_index][x] = written[v][(p + x) & 127];
      end
      rd_index++;
      if (rd_index == rd_reads) begin
        finish_group(k, rd_group);
        rd_index = 0;
        rd_group++;
        if (rd_group == rd_groups) begin
          last_read[k] = c;
          reading = 0;
          load_busy += c - start[k] + 1;
          load_held += c - start[k] + 1 - rd_groups * rd_reads;
          expected[k] = pack_result();
        end
      end
    endfunction

    // ROW CLASSIFICATION, TWO CYCLES AFTER ACCEPTANCE
    function void classify(int c);
      int s;
      int tag;
      int row;
      int wcol;
      int slot;
      s = (c - 2) & 3;
      if (!row_valid[s])
        return;
      tag = int'(row_addr[s][10:9]);
      row = int'(row_addr[s][8:3]);
      wcol = int'(row_addr[s][2:0]);
      if (ctu_valid && (tag == cur_tag || (left_valid && tag == ((cur_tag + 3) & 3)))) begin
        slot = tag & 1;
        if (tag != cur_tag)
          cnt_left_rows++;
        for (int i = 0; i < 8; i++) begin
          refmem[row][slot * 64 + wcol * 8 + i] = row_data[s][8 * i +: 8];
          written[row][slot * 64 + wcol * 8 + i] = 1;
        end
        if ((row & 7) == 0)
          top_kept[slot][(row >> 3) * 8 + wcol] = 1'b1;
        if ((row & 7) == 7 && !top_kept[slot][(row >> 3) * 8 + wcol])
          cnt_set_refused++;
        if ((row & 7) == 7 && top_kept[slot][(row >> 3) * 8 + wcol]) begin
          set_pending = 1;
          set_slot = slot;
          set_cell = (row >> 3) * 8 + wcol;
          set_row = c - 2;
        end
      end else begin
        if (ctu_valid && tag == ((cur_tag + 3) & 3))
          cnt_left_dropped++;
        rows_dropped = (rows_dropped + 1) & 16'hffff;
        cnt_stale_rows++;
      end
    endfunction

    // TRANSFERS
    function void accept_cmd(int c, logic [63:0] data);
      int k;
      if (nblk >= MAX_BLOCKS) begin
        fail("bench: too many blocks in one core session");
        return;
      end
      k = nblk;
      nblk++;
      cmd[k] = data;
      acc[k] = c;
      load[k] = -1;
      start[k] = -1;
      last_read[k] = -1;
      res_cycle[k] = -1;
      new_ctu[k] = k == 0 || data[53] || data[1:0] != cmd[k - 1][1:0] || data[19:8] != cmd[k - 1][19:8];
      ctu_of[k] = new_ctu[k] ? nnew : ctu_of[k - 1];
      if (new_ctu[k])
        nnew++;
      if (data[53] && k > 0 && data[1:0] == cmd[k - 1][1:0] && data[19:8] == cmd[k - 1][19:8])
        cnt_bit_starts++;
      else if (data[53])
        cnt_bit_marks++;
    endfunction

    function void accept_beat(int c, logic [127:0] data, bit last);
      if (buf_full[write_buf])
        fail($sformatf("original beat accepted while buffer %0d still holds a whole CTU", write_buf));
      if (long_ctu) begin
        if (last) begin
          long_ctu = 0;
          ctus_discarded = (ctus_discarded + 1) & 16'hffff;
        end
        return;
      end
      ctu_data[nwhole % CTU_RING][beat_count] = data;
      beat_count++;
      if (last) begin
        if (beat_count == 256) begin
          if (nwhole >= MAX_CTUS)
            fail("bench: too many CTUs in one core session");
          else
            whole_end[nwhole] = c;
          nwhole++;
          buf_full[write_buf] = 1;
          write_buf ^= 1;
          buf_switch = c;
        end else
          ctus_discarded = (ctus_discarded + 1) & 16'hffff;
        beat_count = 0;
      end else if (beat_count == 256) begin
        long_ctu = 1;
        beat_count = 0;
      end
    endfunction

    function string describe(int k);
      return $sformatf("block %0d (session %0d, tag %0d, ctu %0d,%0d, bx %0d by %0d)", k, session,
                       int'(cmd[k][1:0]), int'(cmd[k][13:8]), int'(cmd[k][19:14]), int'(cmd[k][4:2]), int'(cmd[k][7:5]));
    endfunction

    function void take_result(int c, logic [159:0] data);
      logic [31:0] e;
      logic [31:0] s;
      if (nres >= nblk || last_read[nres] < 0)
        return;
      if (data != expected[nres]) begin
        for (int p = 0; p < 5; p++) begin
          e = expected[nres][32 * p +: 32];
          s = data[32 * p +: 32];
          if (e != s)
            fail($sformatf("%s partition %0d: expected bv (%0d,%0d) cost %0d, seen bv (%0d,%0d) cost %0d",
                           describe(nres), p, sext8(e[7:0]), sext8(e[15:8]), int'(e[31:16]),
                           sext8(s[7:0]), sext8(s[15:8]), int'(s[31:16])));
        end
      end
      res_cycle[nres] = c;
      nres++;
      cnt_results++;
      blocks_done = (blocks_done + 1) & 16'hffff;
    endfunction

    // ONE CLOCK CYCLE
    function void step(int c, bit in_reset,
                       bit org_valid, bit org_ready, logic [127:0] org_data, bit org_last,
                       bit rec_valid, bit rec_ready, logic [10:0] rec_addr, logic [63:0] rec_data,
                       bit cmd_valid, bit cmd_ready, logic [63:0] cmd_data,
                       bit res_valid, bit res_ready, logic [159:0] res_data);
      int due;
      int s;
      cycle = c;
      if (!armed) begin
        if (!(in_reset && arm_allowed))
          return;
        armed = 1;
      end

      // reset entry and exit
      if (in_reset) begin
        if (!prev_in_reset) begin
          if (log_on)
            $display("EV %0d CORE_RESET", c);
          if (load_fig[load_last()] != 32'd0)
            cnt_load_cleared++;
          load_change(c, 32'd0, LOAD_RESET);
          core_entry = c;
          core_window = reset_from.size();
          reset_from.push_back(c);
          reset_to.push_back(NEVER);
        end
        // The readies and res_valid are low from the first cycle in reset.
        if (c >= 5 && (org_ready || rec_ready || cmd_ready || res_valid))
          fail($sformatf("core port active in reset: org_tready %0d rec_ready %0d cmd_ready %0d res_valid %0d",
                         org_ready, rec_ready, cmd_ready, res_valid));
        prev_in_reset = 1;
        running = 0;
        return;
      end
      if (!running) begin
        running = 1;
        run_since = c;
        session++;
        reset_core_state();
        if (core_window >= 0)
          reset_to[core_window] = c;
        core_window = -1;
        if (log_on)
          $display("EV %0d CORE_RUN", c);
        add_cfg(c, regfile);
      end
      prev_in_reset = 0;
      while (pend_cycle.size() > 0 && pend_cycle[0] <= c) begin
        cfg_value.push_back(pend_value[0]);
        cfg_cycle.push_back(c);
        log_cfg(c, pend_value[0]);
        void'(pend_value.pop_front());
        void'(pend_cycle.pop_front());
      end

      // bitmap set of the row written last cycle
      set_now = 0;
      if (set_pending) begin
        bitmap[set_slot][set_cell] = 1'b1;
        set_by[set_slot][set_cell] = set_row;
        set_now = 1;
        set_now_slot = set_slot;
        set_pending = 0;
      end

      try_load(c);
      try_start(c);
      if (reading)
        do_read(c);
      classify(c);

      // port checks on the state before this cycle's transfers
      if (!rec_ready)
        fail("rec_ready low while the core is out of reset");
      if (c == run_since && !org_ready)
        fail("org_tready low in the first cycle out of reset");
      if (!buf_full[write_buf] && c >= buf_free_since[write_buf] + 2 && c >= buf_switch + 2 && c > run_since && !org_ready)
        fail($sformatf("org_tready low although buffer %0d is free since cycle %0d", write_buf,
                       buf_free_since[write_buf] > buf_switch ? buf_free_since[write_buf] : buf_switch));
      if (cmd_ready)
        cmd_seen_ready = 1;
      if (!cmd_seen_ready && c > (run_since > axil_run_clk ? run_since : axil_run_clk) + 44)
        fail("cmd_ready has not risen within 40 cycles of leaving reset");
      if (cmd_seen_ready && nblk - nstart <= 2)
        cmd_room_cycles++;
      else
        cmd_room_cycles = 0;
      if (cmd_room_cycles >= 3 && !cmd_ready)
        fail($sformatf("cmd_ready low with %0d commands waiting", nblk - nstart));
      if (res_valid && nres < nblk && last_read[nres] >= 0 && offer_seen_for != nres) begin
        offer_seen_for = nres;
        if ((nres == 0 || res_cycle[nres - 1] < last_read[nres] + 8) && c - last_read[nres] > max_offer_latency)
          max_offer_latency = c - last_read[nres];
      end
      if (res_valid) begin
        if (nres >= nblk)
          fail("res_valid high with no command waiting for its result");
        else if (last_read[nres] < 0 || c < last_read[nres] + 8)
          fail($sformatf("result of %s offered in cycle %0d before its last read plus 8 (last read %0d)",
                         describe(nres), c, last_read[nres]));
        if (!res_ready)
          cnt_res_stalls++;
      end
      if (nres < nblk && last_read[nres] >= 0) begin
        due = last_read[nres] + 19;
        if (nres > 0 && res_cycle[nres - 1] + 1 > due)
          due = res_cycle[nres - 1] + 1;
        if (c >= due && !res_valid)
          fail($sformatf("result of %s not offered by cycle %0d (last read %0d)", describe(nres), due, last_read[nres]));
      end
      if (c > run_since && prev_res_valid && !prev_res_ready) begin
        if (!res_valid)
          fail("res_valid fell without a transfer");
        else if (res_data != prev_res_data)
          fail($sformatf("res_data changed while res_valid was high and res_ready low: %h to %h", prev_res_data, res_data));
      end

      // transfers of this cycle
      s = c & 3;
      row_valid[s] = rec_valid && rec_ready;
      row_addr[s] = rec_addr;
      row_data[s] = rec_data;
      if (cmd_valid && cmd_ready) begin
        if (log_on)
          $display("EV %0d CMD %h", c, cmd_data);
        accept_cmd(c, cmd_data);
      end
      if (org_valid && org_ready) begin
        if (log_on)
          $display("EV %0d ORG %h %h", c, org_data, org_last);
        accept_beat(c, org_data, org_last);
      end
      if (rec_valid && rec_ready) begin
        if (log_on)
          $display("EV %0d REC %h %h", c, rec_addr, rec_data);
        last_row_cycle = c;
      end
      if (res_valid && res_ready) begin
        if (log_on)
          $display("EV %0d RES %h", c, res_data);
        take_result(c, res_data);
      end
      prev_res_valid = res_valid;
      prev_res_ready = res_ready;
      prev_res_data = res_data;
    endfunction
  endclass

endpackage

module gyongyos_ibc_tb;
  import gyongyos_ibc_tb_pkg::*;

  // STIMULUS ITEMS
  typedef struct {
    logic [63:0] data;
    int          at;
    bit          exact;
  } cmd_item_t;

  typedef struct {
    logic [127:0] data;
    bit           last;
    bit           first;
    int           at;
    bit           exact;
  } org_item_t;

  typedef struct {
    logic [10:0] addr;
    logic [63:0] data;
    int          at;
    bit          exact;
  } row_item_t;

  // PLUSARGS
  string test_name;
  int    seed;
  bit    log_on;
  real   period_ns;
  real   axil_phase_ns;

  // CLOCKS
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  int   clk_low_ps;
  int   clk_high_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(real'(clk_low_ps) / 1000.0) clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // free-running AXI4-Lite clock, phase set by +axil_phase_ns
  initial begin
    if (!$value$plusargs("axil_phase_ns=%f", axil_phase_ns))
      axil_phase_ns = 0.2;
    #(axil_phase_ns);
    forever begin
      #0.942 axil_clk = 1'b1;
      #0.941 axil_clk = 1'b0;
    end
  end

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic [127:0] org_tdata = '0;
  logic         org_tvalid = 1'b0;
  logic         org_tlast = 1'b0;
  wire          org_tready;
  logic [63:0]  rec_data = '0;
  logic [10:0]  rec_addr = '0;
  logic         rec_valid = 1'b0;
  wire          rec_ready;
  logic [63:0]  cmd_data = '0;
  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  wire  [159:0] res_data;
  wire          res_valid;
  logic         res_ready = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic [7:0]   axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  wire          axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  wire          axil_wready;
  wire  [1:0]   axil_bresp;
  wire          axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [7:0]   axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  wire          axil_arready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire          axil_rvalid;
  logic         axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  gyongyos_ibc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .org_tdata    (org_tdata),
    .org_tvalid   (org_tvalid),
    .org_tlast    (org_tlast),
    .org_tready   (org_tready),
    .rec_data     (rec_data),
    .rec_addr     (rec_addr),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .cmd_data     (cmd_data),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .axil_clk     (axil_clk),
    .axil_rst_n   (axil_rst_n),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SHARED STATE
  ibc_scoreboard sb;
  prng rng_test;
  prng rng_drive;
  prng rng_ready;
  prng rng_recon;
  prng rng_axil;
  prng rng_load;
  int  lanes = 0;
  int  watchdog_cycles = 400000;
  int  pic_seed = 1;

  task automatic bench_fail(string text);
    $display("ERROR cycle %0d: %s", cyc, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  // CORE MONITOR
  // Every clk-domain input changes right after a rising edge, so the values seen at the falling
  // edge are the ones that the next rising edge samples. In scan mode the reset port drives the
  // domain directly, in the same cycle.
  int   cyc = 1;
  int   clk_edges = 0;
  logic rst_sync1 = 1'b0;
  logic rst_sync2 = 1'b0;
  bit   cmd_xfer = 1'b0;
  bit   org_xfer = 1'b0;
  bit   rec_xfer = 1'b0;
  event sampled;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    rst_sync1 <= rst_n;
    rst_sync2 <= rst_sync1;
  end

  always @(negedge clk) begin
    cyc = clk_edges + 1;
    load_flush(1'b0);
    sb.step(cyc, scan_mode ? !rst_n : !rst_sync2,
            org_tvalid, org_tready, org_tdata, org_tlast,
            rec_valid, rec_ready, rec_addr, rec_data,
            cmd_valid, cmd_ready, cmd_data,
            res_valid, res_ready, res_data);
    load_flush(1'b1);
    cmd_xfer = cmd_valid && cmd_ready;
    org_xfer = org_tvalid && org_tready;
    rec_xfer = rec_valid && rec_ready;
    if (sb.errors > 0)
      bench_fail("scoreboard check failed");
    if (cyc > watchdog_cycles)
      bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    -> sampled;
  end

  task automatic tick(int count = 1);
    repeat (count) @(sampled);
  endtask

  // CORE DRIVERS
  cmd_item_t cmd_q [$];
  org_item_t org_q [$];
  row_item_t rec_q [$];
  int  cmd_gap = 0;
  int  org_gap = 0;
  int  rec_gap = 0;
  bit  flush_core = 1'b0;
  bit  garbage_core = 1'b0;
  bit  ready_spells = 1'b0;
  int  spell_low_min = 1;
  int  spell_low_max = 1;
  int  spell_high_min = 1;
  int  spell_high_max = 1;
  int  spell_left = 0;
  bit  spell_level = 1'b1;
  bit  ready_aimed = 1'b0;
  int  aim_offset = 7;

  function automatic bit item_due(int at, bit exact, int gap);
    if (at > cyc + 1)
      return 0;
    if (exact)
      return 1;
    return !rng_drive.chance(gap);
  endfunction

  function automatic logic [127:0] noise128();
    return {rng_drive.next(), rng_drive.next(), rng_drive.next(), rng_drive.next()};
  endfunction

  always @(posedge clk) begin
    if (garbage_core) begin
      cmd_valid <= rng_drive.chance(50);
      cmd_data <= {rng_drive.next(), rng_drive.next()};
      org_tvalid <= rng_drive.chance(50);
      org_tlast <= rng_drive.chance(5);
      org_tdata <= noise128();
      rec_valid <= rng_drive.chance(50);
      rec_addr <= 11'(rng_drive.next());
      rec_data <= {rng_drive.next(), rng_drive.next()};
    end else begin
      if (cmd_xfer && cmd_q.size() > 0)
        void'(cmd_q.pop_front());
      if (org_xfer && org_q.size() > 0)
        void'(org_q.pop_front());
      if (rec_xfer && rec_q.size() > 0)
        void'(rec_q.pop_front());
      if (flush_core) begin
        // Queued commands and rows are lost with the core. The rest of a CTU already under way
        // is still sent, as the encoder would, and must come out as a discarded short CTU.
        int cut;
        flush_core = 1'b0;
        cmd_q.delete();
        rec_q.delete();
        cut = -1;
        for (int i = 0; i < org_q.size(); i++)
          if (org_q[i].last) begin
            cut = i;
            break;
          end
        if (org_q.size() > 0 && !org_q[0].first && cut >= 0) begin
          while (org_q.size() > cut + 1)
            void'(org_q.pop_back());
        end else
          org_q.delete();
        cmd_valid <= 1'b0;
        org_tvalid <= 1'b0;
        rec_valid <= 1'b0;
      end else begin
        if (!cmd_valid || cmd_xfer) begin
          if (cmd_q.size() > 0 && !cmd_waits_for_load() && item_due(cmd_q[0].at, cmd_q[0].exact, cmd_gap)) begin
            cmd_valid <= 1'b1;
            cmd_data <= cmd_q[0].data;
          end else begin
            cmd_valid <= 1'b0;
            cmd_data <= {rng_drive.next(), rng_drive.next()};
          end
        end
        if (!org_tvalid || org_xfer) begin
          if (org_q.size() > 0 && item_due(org_q[0].at, org_q[0].exact, org_gap)) begin
            org_tvalid <= 1'b1;
            org_tdata <= org_q[0].data;
            org_tlast <= org_q[0].last;
          end else begin
            org_tvalid <= 1'b0;
            org_tdata <= noise128();
            org_tlast <= rng_drive.chance(50);
          end
        end
        if (!rec_valid || rec_xfer) begin
          if (rec_q.size() > 0 && item_due(rec_q[0].at, rec_q[0].exact, rec_gap)) begin
            rec_valid <= 1'b1;
            rec_addr <= rec_q[0].addr;
            rec_data <= rec_q[0].data;
          end else begin
            rec_valid <= 1'b0;
            rec_addr <= 11'(rng_drive.next());
            rec_data <= {rng_drive.next(), rng_drive.next()};
          end
        end
      end
    end
  end

  // RESULT READY
  always @(posedge clk) begin
    if (garbage_core)
      res_ready <= rng_ready.chance(50);
    else if (ready_aimed)
      // The waiting result leaves in exactly one cycle, aim_offset cycles after the last read
      // of the block behind it, so that its push can meet the leaving head.
      res_ready <= sb.nres + 1 < sb.nblk && sb.last_read[sb.nres + 1] >= 0
                   && cyc + 1 == sb.last_read[sb.nres + 1] + aim_offset;
    else if (!ready_spells)
      res_ready <= 1'b1;
    else begin
      if (spell_left <= 0) begin
        spell_level = !spell_level;
        spell_left = spell_level ? rng_ready.range(spell_high_min, spell_high_max)
                                 : rng_ready.range(spell_low_min, spell_low_max);
      end
      spell_left--;
      res_ready <= spell_level;
    end
  end

  // AXI4-LITE MONITOR
  int   acyc = 1;
  int   axil_edges = 0;
  logic arst_sync1 = 1'b0;
  logic arst_sync2 = 1'b0;
  bit   axil_arm_allowed = 1'b1;
  bit   axil_armed = 1'b0;
  bit   axil_prev_in_reset = 1'b0;
  bit   axil_garbage = 1'b0;
  bit   prev_bvalid = 1'b0;
  bit   prev_bready = 1'b0;
  bit   prev_rvalid = 1'b0;
  bit   prev_rready = 1'b0;
  logic [1:0]  prev_bresp = '0;
  logic [1:0]  prev_rresp = '0;
  logic [31:0] prev_rdata = '0;
  event axil_sampled;

  realtime axil_rise_time = 0.0;

  always @(posedge axil_clk) begin
    axil_rise_time = $realtime;
    axil_edges <= axil_edges + 1;
    arst_sync1 <= axil_rst_n;
    arst_sync2 <= arst_sync1;
  end

  // channel state: address held, data held, write response waiting, read response waiting
  bit   aw_held = 1'b0;
  bit   w_held = 1'b0;
  bit   b_waiting = 1'b0;
  bit   r_waiting = 1'b0;

  always @(negedge axil_clk) begin
    bit in_reset;
    bit write_go;
    acyc = axil_edges + 1;
    in_reset = scan_mode ? !axil_rst_n : !arst_sync2;
    if (!axil_armed && in_reset && axil_arm_allowed)
      axil_armed = 1'b1;
    if (axil_armed) begin
      if (in_reset && !axil_prev_in_reset)
        sb.axil_reset_begin(cyc);
      if (!in_reset && axil_prev_in_reset)
        sb.axil_reset_end(cyc);
      if (in_reset) begin
        if (acyc >= 5 && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
          bench_fail($sformatf("AXI4-Lite port active in reset (axil cycle %0d): awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                               acyc, axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
        aw_held = 1'b0;
        w_held = 1'b0;
        b_waiting = 1'b0;
        r_waiting = 1'b0;
        sb.axil_run_clk = NEVER;
      end else begin
        if (axil_prev_in_reset)
          sb.axil_run_clk = cyc;
        else begin
          if (prev_bvalid && !prev_bready && (!axil_bvalid || axil_bresp != prev_bresp))
            bench_fail("axil_bvalid or axil_bresp changed before the response was taken");
          if (prev_rvalid && !prev_rready && (!axil_rvalid || axil_rresp != prev_rresp || axil_rdata != prev_rdata))
            bench_fail("axil_rvalid, axil_rresp or axil_rdata changed before the read data was taken");
        end
        if (axil_awready == aw_held || axil_wready == w_held || axil_bvalid != b_waiting
            || axil_arready == r_waiting || axil_rvalid != r_waiting)
          bench_fail($sformatf("AXI4-Lite channels out of step (axil cycle %0d): awready %0d wready %0d bvalid %0d arready %0d rvalid %0d, expected %0d %0d %0d %0d %0d",
                               acyc, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid,
                               !aw_held, !w_held, b_waiting, !r_waiting, r_waiting));

        // A write is performed at the edge after both halves are held with no response waiting.
        write_go = aw_held && w_held && !b_waiting;
        aw_held = (axil_awvalid && axil_awready) || (aw_held && !write_go);
        w_held = (axil_wvalid && axil_wready) || (w_held && !write_go);
        b_waiting = write_go || (b_waiting && !axil_bready);
        r_waiting = (axil_arvalid && axil_arready) || (r_waiting && !axil_rready);
      end
      axil_prev_in_reset = in_reset;
    end
    prev_bvalid = axil_bvalid;
    prev_bready = axil_bready;
    prev_bresp = axil_bresp;
    prev_rvalid = axil_rvalid;
    prev_rready = axil_rready;
    prev_rresp = axil_rresp;
    prev_rdata = axil_rdata;
    -> axil_sampled;
  end

  // STAT_LOAD MONITOR
  // A read's address is taken at an axil_clk edge, and the read counts in the clk cycle that
  // this edge falls in (an edge at the same time as a clk edge counts in the cycle that the clk
  // edge ends). The value is judged at the first clk falling edge after it, once the scoreboard
  // has stepped through that cycle, so that the log line comes in cycle order.
  typedef struct {
    int     cycle;
    longint ps;
  } load_take_t;

  load_take_t  load_takes [$];
  int          load_reads_done = 0;
  bit          load_last_fixed = 1'b0;
  int          load_last_cycle = 0;
  longint      load_last_ps = 0;
  logic [31:0] load_last_value = '0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic void load_flush(bit this_cycle);
    load_take_t take;
    while (load_takes.size() > 0) begin
      take = load_takes[0];
      if (!(take.cycle < cyc || (this_cycle && take.cycle == cyc && take.ps < now_ps())))
        break;
      void'(load_takes.pop_front());
      if (axil_rresp != 2'b00)
        sb.fail($sformatf("STAT_LOAD read in cycle %0d answered %0d", take.cycle, axil_rresp));
      load_last_fixed = sb.load_read(take.cycle, axil_rdata);
      load_last_cycle = take.cycle;
      load_last_ps = take.ps;
      load_last_value = axil_rdata;
      load_reads_done++;
    end
  endfunction

  always @(posedge axil_clk)
    if (axil_armed && !axil_garbage && axil_arvalid && axil_arready && axil_araddr[7:2] == 6'h09)
      load_takes.push_back('{clk_edges + 1, now_ps()});

  always @(posedge axil_clk)
    if (axil_garbage) begin
      axil_awvalid <= rng_axil.chance(40);
      axil_awaddr <= 8'(rng_axil.next());
      axil_wvalid <= rng_axil.chance(40);
      axil_wdata <= rng_axil.next();
      axil_wstrb <= 4'(rng_axil.next());
      axil_bready <= rng_axil.chance(50);
      axil_arvalid <= rng_axil.chance(40);
      axil_araddr <= 8'(rng_axil.next());
      axil_rready <= rng_axil.chance(50);
    end

  // Tasks drive the ports a little after the edge, because Verilator runs a nonblocking
  // assignment of an initial process as a blocking one and that would race the edge.
  task automatic clk_edge();
    @(posedge clk);
    #0.05;
  endtask

  task automatic axil_edge();
    @(posedge axil_clk);
    #0.05;
  endtask

  // AXI4-LITE MASTER
  bit axil_busy = 1'b0;
  int axil_jitter = 0;

  task automatic axil_acquire();
    while (axil_busy)
      axil_edge();
    axil_busy = 1'b1;
  endtask

  task automatic axil_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input logic [1:0] expect_resp, output int done_clk);
    int aw_wait;
    int w_wait;
    int b_wait;
    logic [1:0] resp;
    axil_acquire();
    aw_wait = rng_axil.range(0, axil_jitter);
    w_wait = rng_axil.range(0, axil_jitter);
    b_wait = rng_axil.range(0, axil_jitter);
    axil_edge();
    fork
      begin
        repeat (aw_wait) axil_edge();
        axil_awaddr = addr;
        axil_awvalid = 1'b1;
        @(negedge axil_clk);
        while (!axil_awready)
          @(negedge axil_clk);
        axil_edge();
        axil_awvalid = 1'b0;
        axil_awaddr = 8'(rng_axil.next());
      end
      begin
        repeat (w_wait) axil_edge();
        axil_wdata = data;
        axil_wstrb = strb;
        axil_wvalid = 1'b1;
        @(negedge axil_clk);
        while (!axil_wready)
          @(negedge axil_clk);
        axil_edge();
        axil_wvalid = 1'b0;
        axil_wdata = rng_axil.next();
      end
    join
    repeat (b_wait) axil_edge();
    axil_bready = 1'b1;
    @(negedge axil_clk);
    while (!axil_bvalid)
      @(negedge axil_clk);
    resp = axil_bresp;
    axil_edge();
    axil_bready = 1'b0;
    done_clk = cyc;
    axil_busy = 1'b0;
    if (resp != expect_resp)
      bench_fail($sformatf("AXI4-Lite write to 0x%02h answered %0d, expected %0d", addr, resp, expect_resp));
  endtask

  // start_cycle > 0 raises axil_arvalid exactly in that axil_clk cycle
  task automatic axil_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp,
                           input int start_cycle = 0);
    int ar_wait;
    int r_wait;
    axil_acquire();
    ar_wait = start_cycle > 0 ? 0 : rng_axil.range(0, axil_jitter);
    r_wait = rng_axil.range(0, axil_jitter);
    axil_edge();
    while (acyc < start_cycle - 1)
      axil_edge();
    repeat (ar_wait) axil_edge();
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    @(negedge axil_clk);
    while (!axil_arready)
      @(negedge axil_clk);
    axil_edge();
    axil_arvalid = 1'b0;
    axil_araddr = 8'(rng_axil.next());
    repeat (r_wait) axil_edge();
    axil_rready = 1'b1;
    @(negedge axil_clk);
    while (!axil_rvalid)
      @(negedge axil_clk);
    data = axil_rdata;
    resp = axil_rresp;
    axil_edge();
    axil_rready = 1'b0;
    axil_busy = 1'b0;
  endtask

  task automatic axil_expect(input logic [7:0] addr, input logic [31:0] value, input logic [1:0] expect_resp = 2'b00,
                             input int start_cycle = 0);
    logic [31:0] data;
    logic [1:0] resp;
    axil_read(addr, data, resp, start_cycle);
    if (resp != expect_resp || data != value)
      bench_fail($sformatf("AXI4-Lite read of 0x%02h returned %h (resp %0d), expected %h (resp %0d)",
                           addr, data, resp, value, expect_resp));
  endtask

  function automatic logic [7:0] reg_addr(int index);
    return 8'(4 + 4 * index);
  endfunction

  function automatic logic [31:0] id_value();
    return {24'h1bc002, 8'(lanes)};
  endfunction

  task automatic read_id();
    logic [31:0] data;
    logic [1:0] resp;
    axil_read(8'h00, data, resp);
    if (resp != 2'b00 || data[31:8] != 24'h1bc002 || data[7:0] < 8'd4 || data[7:0] > 8'd6)
      bench_fail($sformatf("ID register reads %h (resp %0d)", data, resp));
    lanes = int'(data[7:0]);
    sb.lanes = lanes;
  endtask

  bit background_on = 1'b0;

  task automatic status_reads();
    logic [31:0] data;
    logic [1:0] resp;
    bit load_next;
    load_next = 1'b0;
    while (background_on) begin
      tick(rng_test.range(300, 1500));
      if (background_on) begin
        axil_read(load_next ? 8'h24 : 8'h1c, data, resp);
        load_next = !load_next;
      end
    end
  endtask

  // STAT_LOAD READS
  // The load reader reads STAT_LOAD once the outcome is fixed after each change of the figures
  // and each reset. Tasks that need the bus in an exact cycle stop it first. With load_gate set,
  // a command that would start a CTU waits until the figures taken at the last CTU start have
  // been read, so that a CTU shorter than 48 cycles cannot hide them.
  bit load_reads_on = 1'b0;
  bit load_reader_busy = 1'b0;
  bit load_gate = 1'b0;
  int load_first_reads = 0;
  int load_first_unknown = 0;
  int load_first_nonzero = 0;

  // Each CTU start also gets a read at a random point of the 48 cycles after it, whose outcome
  // is not fixed.
  task automatic load_reader();
    logic [31:0] data;
    logic [1:0] resp;
    int change;
    int early;
    bit early_done;
    change = -1;
    early = 0;
    early_done = 1'b1;
    forever begin
      tick();
      if (sb.load_last() != change) begin
        change = sb.load_last();
        early = sb.load_at[change] + rng_load.range(0, LOAD_SETTLE - 8);
        early_done = sb.load_kind[change] != LOAD_CTU;
      end
      if (!load_reads_on || axil_busy || !sb.running)
        continue;
      if (sb.load_check_due(cyc) || (!early_done && cyc >= early)) begin
        early_done = 1'b1;
        load_reader_busy = 1'b1;
        axil_read(8'h24, data, resp);
        load_reader_busy = 1'b0;
      end
    end
  endtask

  task automatic load_reads_pause();
    load_reads_on = 1'b0;
    while (load_reader_busy)
      tick();
  endtask

  function automatic bit cmd_waits_for_load();
    logic [63:0] next;
    if (!load_gate)
      return 0;
    next = cmd_q[0].data;
    if (sb.nblk > 0 && !next[53] && next[1:0] == sb.cmd[sb.nblk - 1][1:0] && next[19:8] == sb.cmd[sb.nblk - 1][19:8])
      return 0;
    return sb.ctu_starts_pending() || sb.load_check_pending();
  endfunction

  // A read of STAT_LOAD that must be fixed
  task automatic load_expect_fixed(string what);
    logic [31:0] data;
    logic [1:0] resp;
    int reads;
    reads = load_reads_done;
    axil_read(8'h24, data, resp);
    require(resp == 2'b00, $sformatf("%s: STAT_LOAD read answered %0d", what, resp));
    require(load_reads_done > reads && load_last_fixed,
            $sformatf("%s: the STAT_LOAD read in cycle %0d is not fixed", what, load_last_cycle));
  endtask

  // A read whose address is taken in axil cycle run_acyc, the first cycle out of a reset. The
  // address is driven after the edge that ends the cycle before, and the bus is taken only
  // shortly before, so that reads during a long reset go ahead.
  task automatic first_cycle_read(int run_acyc, logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp,
                                  output longint taken_ps);
    while (axil_edges < run_acyc - 3)
      axil_edge();
    axil_acquire();
    while (axil_edges < run_acyc - 1)
      axil_edge();
    if (axil_edges != run_acyc - 1)
      bench_fail($sformatf("first-cycle AXI4-Lite read called too late for axil cycle %0d", run_acyc));
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    @(negedge axil_clk);
    if (!axil_arready)
      bench_fail("axil_arready low in the first cycle out of reset");
    axil_edge();
    if (axil_edges != run_acyc)
      bench_fail($sformatf("first-cycle AXI4-Lite read taken in axil cycle %0d, not %0d", axil_edges, run_acyc));
    taken_ps = longint'(axil_rise_time * 1000.0 + 0.5);
    axil_arvalid = 1'b0;
    axil_araddr = 8'(rng_axil.next());
    axil_rready = 1'b1;
    @(negedge axil_clk);
    while (!axil_rvalid)
      @(negedge axil_clk);
    data = axil_rdata;
    resp = axil_rresp;
    axil_edge();
    axil_rready = 1'b0;
    axil_busy = 1'b0;
  endtask

  // First axil_clk cycle whose sampling edge comes strictly after end_ps
  function automatic int axil_cycle_after(longint end_ps);
    longint first_ps;
    first_ps = longint'(axil_phase_ns * 1000.0 + 0.5) + 942;
    if (end_ps < first_ps)
      return 1;
    return int'((end_ps - first_ps) / 1883) + 2;
  endfunction

  // The core leaves reset at the clk edge that starts cycle run, or in scan mode when the port
  // rises 50 ps after that edge. The status registers are frozen in reset, so the read returns
  // figures that the core held in the 48 cycles before the reset began.
  task automatic core_first_read(int run, bit scan);
    longint end_ps;
    longint taken_ps;
    logic [31:0] data;
    logic [1:0] resp;
    end_ps = longint'(clk_low_ps) + longint'(run - 2) * longint'(clk_low_ps + clk_high_ps) + (scan ? 50 : 0);
    first_cycle_read(axil_cycle_after(end_ps), 8'h24, data, resp, taken_ps);
    require(taken_ps > end_ps && taken_ps <= end_ps + 1883,
            $sformatf("first-cycle STAT_LOAD read taken at %0d ps, the core reset ended at %0d ps", taken_ps, end_ps));
    require(resp == 2'b00, "first-cycle STAT_LOAD read not answered OKAY");
    case (sb.load_before_core_reset(data))
      0: bench_fail($sformatf("STAT_LOAD read in the first cycle after the core reset of cycle %0d returned %h, not figures held in the 48 cycles before it",
                              sb.core_entry, data));
      2: load_first_unknown++;
      default: if (data != 32'd0)
        load_first_nonzero++;
    endcase
    load_first_reads++;
    load_reads_on = 1'b1;
  endtask

  // After an AXI4-Lite reset the status registers read 0 until the next register copy.
  task automatic axil_first_read(int run_acyc);
    longint taken_ps;
    logic [31:0] data;
    logic [1:0] resp;
    first_cycle_read(run_acyc, 8'h24, data, resp, taken_ps);
    require(resp == 2'b00 && data == 32'd0,
            $sformatf("first-cycle STAT_LOAD read after an AXI4-Lite reset returned %h (resp %0d), expected 0", data, resp));
    load_first_reads++;
  endtask

  // PICTURE CONTENT
  function automatic logic [127:0] org_beat(int cx, int cy, int n);
    return org_beat_of(pic_seed, cx, cy, n);
  endfunction

  function automatic logic [63:0] org_word(int cx, int cy, int wcol, int row);
    return org_word_of(pic_seed, cx, cy, wcol, row);
  endfunction

  function automatic logic [63:0] rec_word(int cx, int cy, int wcol, int row);
    return rec_word_of(pic_seed, cx, cy, wcol, row);
  endfunction

  function automatic int zx(int b);
    return (b & 1) | ((b >> 1) & 2) | ((b >> 2) & 4);
  endfunction

  function automatic int zy(int b);
    return ((b >> 1) & 1) | ((b >> 2) & 2) | ((b >> 3) & 4);
  endfunction

  // QUEUES
  task automatic push_cmd(logic [63:0] data, int at = 0, bit exact = 0);
    cmd_item_t item;
    item.data = data;
    item.at = at;
    item.exact = exact;
    cmd_q.push_back(item);
  endtask

  task automatic push_beat(logic [127:0] data, bit last, bit first, int at = 0, bit exact = 0);
    org_item_t item;
    item.data = data;
    item.last = last;
    item.first = first;
    item.at = at;
    item.exact = exact;
    org_q.push_back(item);
  endtask

  task automatic push_ctu(int cx, int cy, int at = 0);
    for (int n = 0; n < 256; n++)
      push_beat(org_beat(cx, cy, n), n == 255, n == 0, n == 0 ? at : 0);
  endtask

  // A CTU cut short by org_tlast (beats < 256) or run long past beat 256 (beats > 256)
  task automatic push_discarded(int beats);
    for (int n = 0; n < beats; n++)
      push_beat(noise128(), n == beats - 1, n == 0);
  endtask

  task automatic push_row(int tag, int wcol, int row, logic [63:0] data, int at = 0, bit exact = 0);
    row_item_t item;
    item.addr = {2'(tag), 6'(row), 3'(wcol)};
    item.data = data;
    item.at = at;
    item.exact = exact;
    rec_q.push_back(item);
  endtask

  task automatic push_cell(int tag, int cx, int cy, int wcol, int cell_row, int at = 0);
    for (int r = 0; r < 8; r++)
      push_row(tag, wcol, 8 * cell_row + r, rec_word(cx, cy, wcol, 8 * cell_row + r), r == 0 ? at : 0);
  endtask

  task automatic push_ctu_rows(int tag, int cx, int cy, logic [63:0] skip = '0);
    for (int b = 0; b < 64; b++)
      if (!skip[zy(b) * 8 + zx(b)])
        push_cell(tag, cx, cy, zx(b), zy(b));
  endtask

  // Rows that no slot takes, each on a bank in mask
  task automatic push_stale_burst(int tag, int count, int mask);
    int bank;
    for (int i = 0; i < count; i++) begin
      do
        bank = rng_test.range(0, 3);
      while (mask != 0 && !mask[bank]);
      push_row(tag, bank + 4 * rng_test.range(0, 1), rng_test.range(0, 63), {rng_test.next(), rng_test.next()});
    end
  endtask

  // COMMANDS
  int lambda_max = 64;
  int pred_range = 12;
  int wf_default = 127;
  bit slice_default = 1'b0;

  function automatic logic [63:0] make_cmd(int tag, int bx, int by, int cx, int cy, int pred_x, int pred_y,
                                           int lambda, int wf_lim, bit new_slice, bit new_ctu = 1'b0);
    return {10'(rng_test.next()), new_ctu, new_slice, 8'(wf_lim), 8'(lambda), 8'(pred_y), 8'(pred_x),
            6'(cy), 6'(cx), 3'(by), 3'(bx), 2'(tag)};
  endfunction

  function automatic logic [63:0] block_cmd(int tag, int bx, int by, int cx, int cy);
    return make_cmd(tag, bx, by, cx, cy, rng_test.range(-pred_range, pred_range / 2),
                    rng_test.range(-pred_range, pred_range / 2), rng_test.range(0, lambda_max), wf_default,
                    slice_default);
  endfunction

  // new_ctu marks the first command, which must start a CTU anyway
  task automatic queue_blocks(int tag, int cx, int cy, int first, int count, bit new_ctu = 1'b0);
    logic [63:0] data;
    for (int b = first; b < first + count; b++) begin
      data = block_cmd(tag, zx(b), zy(b), cx, cy);
      data[53] = new_ctu && b == first;
      push_cmd(data);
    end
  endtask

  // RECONSTRUCTION RESPONDER
  // Each block's rows go back once its result has been taken, as the encoder would send them.
  bit auto_recon = 1'b0;
  int recon_min = 0;
  int recon_max = 0;
  bit recon_skip [MAX_BLOCKS];
  int recon_done = 0;
  int recon_session = -1;

  task automatic push_block_rows(int k, int not_before);
    logic [63:0] c;
    c = sb.cmd[k];
    for (int r = 0; r < 8; r++)
      push_row(int'(c[1:0]), int'(c[4:2]), 8 * int'(c[7:5]) + r,
               rec_word(int'(c[13:8]), int'(c[19:14]), int'(c[4:2]), 8 * int'(c[7:5]) + r),
               r == 0 ? not_before : 0);
  endtask

  always @(sampled) begin
    if (sb.running) begin
      if (sb.session != recon_session) begin
        recon_session = sb.session;
        recon_done = 0;
        for (int k = 0; k < MAX_BLOCKS; k++)
          recon_skip[k] = 1'b0;
      end
      while (recon_done < sb.nres) begin
        if (auto_recon && !recon_skip[recon_done])
          push_block_rows(recon_done, cyc + rng_recon.range(recon_min, recon_max));
        recon_done++;
      end
    end
  end

  // WAITS
  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 3) begin
      tick();
      if (sb.running && sb.idle() && cmd_q.size() == 0 && !cmd_valid && rec_q.size() == 0 && !rec_valid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic wait_results(int count);
    while (sb.nres < count)
      tick();
  endtask

  task automatic wait_started(int k);
    while (sb.nstart <= k)
      tick();
  endtask

  task automatic wait_cycle(int c);
    while (cyc < c)
      tick();
  endtask

  // CONFIGURATION
  // Registers change only while no CTU can start: the bench holds back every new CTU until the
  // response plus 48 cycles has passed, so each CTU start has exactly one register copy.
  task automatic set_config(regs_t target);
    regs_t current;
    int low;
    int done;
    target = regs_mask(target);
    current = sb.regfile;
    if (target == current)
      return;
    while (!(cmd_q.size() == 0 && !cmd_valid && !sb.ctu_starts_pending() && sb.running))
      tick();
    low = cyc + 1;
    done = cyc;
    for (int i = 0; i < 6; i++)
      if (regs_field(target, i) != regs_field(current, i))
        axil_write(reg_addr(i), regs_field(target, i), 4'hf, 2'b00, done);
    sb.regfile = target;
    sb.add_free(low, done + 50);
    sb.add_cfg(done + 50, target);
    wait_cycle(done + 50);
  endtask

  function automatic regs_t window_regs(int win_x, int win_y, int win_w, int win_h);
    regs_t r;
    r = REGS_DEFAULT;
    r.win_pos = {16'd0, 8'(win_y), 8'(win_x)};
    r.win_size = {18'd0, 6'(win_h - 1), 1'b0, 7'(win_w - 1)};
    return r;
  endfunction

  // RESETS
  // rst_n changes just after a clk edge and axil_rst_n just after an axil_clk edge, so the bench
  // knows the first and last cycle that each domain spends in reset. In scan mode a domain
  // follows its port in the same cycle.
  bit core_first_reads = 1'b0;

  // With core_first_reads set, STAT_LOAD is read in the first axil_clk cycle after the reset.
  // The read is started with the reset, as its address may have to be driven before the
  // reset ends.
  task automatic core_reset(int length, output int run_cycle);
    int run;
    bit scan;
    clk_edge();
    rst_n = 1'b0;
    flush_core = 1'b1;
    run = cyc + length + (scan_mode ? 1 : 3);
    scan = scan_mode;
    if (core_first_reads) begin
      load_reads_on = 1'b0;
      fork
        core_first_read(run, scan);
      join_none
    end
    repeat (length) clk_edge();
    rst_n = 1'b1;
    run_cycle = cyc + (scan_mode ? 1 : 3);
    if (run_cycle != run)
      bench_fail($sformatf("core reset ends in cycle %0d, planned %0d", run_cycle, run));
  endtask

  // Scan mode is left only after the synchronizer has seen the port high for two edges, as the
  // domain would otherwise drop back into reset.
  task automatic scan_core_reset(int length, output int run_cycle);
    scan_mode = 1'b1;
    core_reset(length, run_cycle);
    fork
      begin
        repeat (3) clk_edge();
        scan_mode = 1'b0;
      end
    join_none
  endtask

  task automatic axil_clear();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axil_busy = 1'b0;
  endtask

  task automatic axil_reset(int length, bit window, output int rise_clk, output int run_acyc);
    axil_edge();
    axil_rst_n = 1'b0;
    axil_clear();
    sb.regfile = REGS_DEFAULT;
    repeat (length) axil_edge();
    axil_rst_n = 1'b1;
    rise_clk = cyc;
    run_acyc = acyc + (scan_mode ? 1 : 3);
    if (window) begin
      sb.add_free(rise_clk, rise_clk + 56);
      sb.add_cfg(rise_clk + 56, REGS_DEFAULT);
    end
  endtask

  // First cycle out of an AXI4-Lite reset: a read and a write raise their valid together in
  // axil cycle run_acyc, which must accept all three channels. The read is taken in that cycle
  // and the write performed at the next edge, so the read returns the value from before it.
  task automatic axil_first_cycle(int run_acyc, logic [7:0] read_addr, logic [31:0] read_value,
                                  logic [7:0] write_addr, logic [31:0] write_data, output int done_clk);
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic [1:0]  bresp;
    axil_acquire();
    // Called just after the edge that ended cycle run_acyc - 1 (a reset in scan mode), the task
    // drives at once; otherwise it waits for that edge.
    if (acyc >= run_acyc - 1 && $realtime - axil_rise_time > 0.1)
      bench_fail($sformatf("first-cycle AXI4-Lite access called too late for axil cycle %0d", run_acyc));
    while (acyc < run_acyc - 1)
      axil_edge();
    // acyc names the cycle that the edge just passed ended; the next edge samples cycle run_acyc
    if (acyc != run_acyc - 1)
      bench_fail($sformatf("first-cycle AXI4-Lite access placed in axil cycle %0d, not %0d", acyc + 1, run_acyc));
    axil_araddr = read_addr;
    axil_arvalid = 1'b1;
    axil_awaddr = write_addr;
    axil_awvalid = 1'b1;
    axil_wdata = write_data;
    axil_wstrb = 4'hf;
    axil_wvalid = 1'b1;
    @(negedge axil_clk);
    if (!(axil_arready && axil_awready && axil_wready))
      bench_fail($sformatf("AXI4-Lite channels not all ready in the first cycle out of reset: arready %0d awready %0d wready %0d",
                           axil_arready, axil_awready, axil_wready));
    axil_edge();
    axil_arvalid = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_araddr = 8'(rng_axil.next());
    axil_awaddr = 8'(rng_axil.next());
    axil_wdata = rng_axil.next();
    axil_rready = 1'b1;
    axil_bready = 1'b1;
    fork
      begin
        @(negedge axil_clk);
        while (!axil_rvalid)
          @(negedge axil_clk);
        rdata = axil_rdata;
        rresp = axil_rresp;
      end
      begin
        @(negedge axil_clk);
        while (!axil_bvalid)
          @(negedge axil_clk);
        bresp = axil_bresp;
      end
    join
    axil_edge();
    axil_rready = 1'b0;
    axil_bready = 1'b0;
    done_clk = cyc;
    axil_busy = 1'b0;
    if (rresp != 2'b00 || rdata != read_value)
      bench_fail($sformatf("first-cycle read of 0x%02h returned %h (resp %0d), expected %h", read_addr, rdata, rresp,
                           read_value));
    if (bresp != 2'b00)
      bench_fail($sformatf("first-cycle write to 0x%02h answered %0d", write_addr, bresp));
  endtask

  // HANDSHAKE ROUND
  // With no CTU under way every reconstructed row is dropped and counted, so with a row offered
  // in every cycle the drop count advances once a clk cycle. The count reaches STAT_DROPS by the
  // register copy, once a handshake round, so the step between two successive values read back
  // is one round in clk cycles (the first step is left out, as it may start before the rows). The
  // reset sweeps must span the longest round seen: sweep_clk clk cycles, sweep_axil axil_clk
  // cycles (0: no such sweep).
  task automatic measure_round(int sweep_clk, int sweep_axil);
    logic [31:0] data;
    logic [1:0]  resp;
    int prev;
    int changes;
    int step;
    int round_min;
    int round_max;
    int round_axil;
    int last_read;
    int saved_jitter;
    require(sb.running && !sb.ctu_valid && rec_q.size() == 0 && !rec_valid,
            "the handshake measurement needs a running core with no CTU and no row waiting");
    load_reads_pause();
    saved_jitter = axil_jitter;
    axil_jitter = 0;
    for (int i = 0; i < 480; i++)
      push_row(rng_test.range(0, 3), rng_test.range(0, 7), rng_test.range(0, 63), {rng_test.next(), rng_test.next()},
               0, 1'b1);
    tick(80);
    prev = -1;
    changes = 0;
    round_min = NEVER;
    round_max = 0;
    last_read = cyc;
    while (rec_q.size() > 40) begin
      axil_read(8'h20, data, resp);
      require(resp == 2'b00, "STAT_DROPS read answered an error");
      require(cyc - last_read < 12, $sformatf("STAT_DROPS reads %0d clk cycles apart", cyc - last_read));
      last_read = cyc;
      if (prev >= 0 && int'(data[15:0]) != prev) begin
        if (changes > 0) begin
          step = (int'(data[15:0]) - prev) & 16'hffff;
          if (step < round_min)
            round_min = step;
          if (step > round_max)
            round_max = step;
        end
        changes++;
      end
      prev = int'(data[15:0]);
    end
    axil_jitter = saved_jitter;
    load_reads_on = 1'b1;
    while (rec_q.size() > 0 || rec_valid)
      tick();
    round_axil = int'($ceil(real'(round_max) * period_ns / 1.883));
    $display("NOTE test %s: handshake round of %0d to %0d clk cycles (%0d axil_clk cycles at most) over %0d rounds",
             test_name, round_min, round_max, round_axil, changes - 1);
    require(changes - 1 >= 8, $sformatf("only %0d handshake rounds seen", changes - 1));
    require(round_min >= 8, $sformatf("a handshake round of %0d clk cycles", round_min));
    require(sweep_clk == 0 || round_max <= sweep_clk,
            $sformatf("the reset sweep of %0d clk cycles is shorter than a round of %0d", sweep_clk, round_max));
    require(sweep_axil == 0 || round_axil <= sweep_axil,
            $sformatf("the reset sweep of %0d axil_clk cycles is shorter than a round of %0d", sweep_axil, round_axil));
  endtask

  // RESET SWEEPS
  // Each swept reset starts 0 to three rounds' worth of cycles after the release of an anchor
  // reset, in which the handshake settles. Every anchor starts at the same phase of the two
  // clocks, so that each swept reset meets the same sequence of rounds. The alignment is needed
  // because the round's length follows that phase (16 or 18 clk cycles at 833 ps).
  localparam int ROUND_AXIL = 8;   // longest handshake round, axil_clk cycles

  function automatic int round_clk_cycles();
    return int'($ceil(real'(ROUND_AXIL) * 1.883 / period_ns));
  endfunction

  function automatic int sweep_clk_cycles();
    return 3 * round_clk_cycles();
  endfunction

  function automatic int clocks_gcd();
    int a;
    int b;
    int rest;
    a = clk_low_ps + clk_high_ps;
    b = 1883;                      // axil_clk period, ps
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // clk and axil_clk are back at the same phase after this many cycles of each
  function automatic int phase_period_clk();
    return 1883 / clocks_gcd();
  endfunction

  function automatic int phase_period_axil();
    return (clk_low_ps + clk_high_ps) / clocks_gcd();
  endfunction

  task automatic align_clk_phase();
    while (cyc % phase_period_clk() != 0)
      tick();
  endtask

  task automatic align_axil_phase();
    while (acyc % phase_period_axil() != 0)
      axil_edge();
  endtask

  task automatic start_run();
    fork
      begin
        repeat (12) clk_edge();
        rst_n = 1'b1;
      end
      begin
        repeat (10) axil_edge();
        axil_rst_n = 1'b1;
      end
    join
    while (!sb.running)
      tick();
    read_id();
    load_reads_on = 1'b1;
  endtask

  // The core (and the AXI4-Lite side too with both) runs on random inputs before its first reset.
  task automatic start_garbage(bit with_axil);
    int run;
    int rise;
    int arun;
    sb.arm_allowed = 1'b0;
    rst_n = 1'b1;
    garbage_core = 1'b1;
    if (with_axil) begin
      axil_arm_allowed = 1'b0;
      axil_rst_n = 1'b1;
      axil_garbage = 1'b1;
    end else
      fork
        begin
          repeat (10) axil_edge();
          axil_rst_n = 1'b1;
        end
      join_none
    repeat (60) clk_edge();
    garbage_core = 1'b0;
    sb.arm_allowed = 1'b1;
    if (with_axil) begin
      fork
        core_reset(8, run);
        begin
          axil_edge();
          axil_garbage = 1'b0;
          axil_arm_allowed = 1'b1;
          axil_reset(8, 1'b0, rise, arun);
          axil_first_read(arun);
        end
      join
    end else
      core_reset(8, run);
    while (!sb.running)
      tick();
    read_id();
    load_reads_on = 1'b1;
  endtask

  // SCAN OUTPUTS
  // scan_out is low in the RTL and carries the chains after stitching (interface
  // specification, "Ports"). Before its first reset a run shifts random data in with scan_en
  // and scan_mode at 1 and both reset ports low, for more edges of each clock than any chain
  // has flops, and the port monitors are armed only afterwards. Where no scan_out bit moves in
  // the shift, the block has no chains (the RTL, or a netlist before stitching), and every bit
  // must read 0 throughout; where one moves, every chain carries the shifted data, so every bit
  // must move.
  localparam int SCAN_SHIFT_CLK = 2400;   // chains 0 to 6 have some 1,120 flops each
  localparam int SCAN_SHIFT_AXIL = 800;   // chain 7 has some 370
  task automatic scan_out_shift();
    prng rng_scan;
    logic [7:0] first;
    logic [7:0] moved;
    logic [7:0] high;
    rng_scan = new(64'(seed) * 64'd1000003 + 64'd7);
    sb.arm_allowed = 1'b0;
    axil_arm_allowed = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    clk_edge();
    first = scan_out;
    moved = '0;
    high = '0;
    fork
      repeat (SCAN_SHIFT_CLK) begin
        scan_in[6:0] = 7'(rng_scan.next());
        clk_edge();
        moved = moved | (scan_out ^ first);
        high = high | scan_out;
      end
      repeat (SCAN_SHIFT_AXIL) begin
        scan_in[7] = rng_scan.chance(50);
        axil_edge();
        moved = moved | (scan_out ^ first);
        high = high | scan_out;
      end
    join
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    $display("NOTE test %s: scan shift of %0d clk and %0d axil_clk edges, scan_out bits moved %08b, read high %08b",
             test_name, SCAN_SHIFT_CLK, SCAN_SHIFT_AXIL, moved, high);
    if (moved == 8'h00)
      require(high == 8'h00, $sformatf("scan_out read %08b with no bit moving in the shift; with no chains it is low", high));
    else
      require(moved == 8'hff, $sformatf("scan_out bits %08b moved in the shift and bits %08b did not", moved, ~moved));
    fork
      repeat (4) clk_edge();
      repeat (4) axil_edge();
    join
    sb.arm_allowed = 1'b1;
    axil_arm_allowed = 1'b1;
  endtask

  // END OF TEST
  task automatic check_status();
    wait_idle();
    tick(150);
    axil_expect(8'h1c, {16'd0, 16'(sb.blocks_done)});
    axil_expect(8'h20, {16'(sb.ctus_discarded), 16'(sb.rows_dropped)});
    load_expect_fixed("status check");
  endtask

  task automatic finish_test();
    background_on = 1'b0;
    check_status();
    tick(4);
    if (log_on)
      $display("EV %0d END", cyc);
    $display("FIGURE cycles %0d", cyc);
    $display("FIGURE result_latency_max %0d", sb.max_offer_latency);
    sb.load_close();
    $display("NOTE test %s lanes %0d: %0d results, %0d CTU starts, %0d held reads, %0d valid candidates, %0d result stalls, STAT_LOAD busy %0d held %0d",
             test_name, lanes, sb.cnt_results, sb.cnt_ctu_starts, sb.cnt_holds, sb.cnt_valid_cands, sb.cnt_res_stalls,
             load_last_value[15:0], load_last_value[31:16]);
    $display("NOTE test %s: %0d STAT_LOAD reads, %0d fixed, %0d of %0d CTU figures read back (%0d lost to a core reset, %0d missed), %0d core and %0d AXI4-Lite resets read back, %0d first-cycle reads (%0d not predicted, %0d not 0), %0d unpredicted, %0d old and %0d new figures within 48 cycles of a start, %0d core resets cleared figures, %0d saturated busy, %0d saturated held",
             test_name, sb.cnt_load_reads, sb.cnt_load_fixed, sb.cnt_load_ctus_seen, sb.cnt_load_ctus, sb.cnt_load_excused,
             sb.cnt_load_missed, sb.cnt_load_resets_seen, sb.cnt_load_axil_seen, load_first_reads, load_first_unknown,
             load_first_nonzero, sb.cnt_load_unknown, sb.cnt_load_old, sb.cnt_load_new, sb.cnt_load_cleared,
             sb.cnt_load_busy_sat, sb.cnt_load_held_sat);
    $display("NOTE test %s: %0d CTU starts by new_ctu alone, %0d new_ctu bits on CTUs that start anyway, %0d of them left slots cleared, %0d left rows kept, %0d dropped with no valid left slot",
             test_name, sb.cnt_bit_starts, sb.cnt_bit_marks, sb.cnt_bit_clears, sb.cnt_left_rows, sb.cnt_left_dropped);
    if (sb.errors > 0)
      bench_fail("scoreboard check failed");
    require(sb.cnt_load_missed == 0, $sformatf("%0d CTU figures never read back", sb.cnt_load_missed));
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic require(bit condition, string text);
    if (!condition)
      bench_fail($sformatf("test %s: %s", test_name, text));
  endtask

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    int span;
    int per_ctu;
    watchdog_cycles = 300000;
    start_run();
    auto_recon = 1'b1;
    load_gate = 1'b1;
    for (int cx = 1; cx <= 5; cx++)
      push_ctu(cx, 0);
    for (int cx = 1; cx <= 4; cx++)
      queue_blocks(cx & 3, cx, 0, 0, 64, cx == 1);

    // one block of a fifth CTU takes the figures of the fourth
    queue_blocks(1, 5, 0, 0, 1);
    background_on = 1'b1;
    fork
      status_reads();
    join_none

    // The left CTU of the first one is sent as late rows once the first CTU has started.
    wait_started(0);
    push_ctu_rows(0, 0, 0);
    wait_results(256);

    // Measured from the first command of the second CTU (queued four blocks ahead of its start)
    // to the last result, over the three CTUs in that span.
    span = sb.res_cycle[255] - sb.acc[64];
    per_ctu = span / 3;
    $display("FIGURE cycles_per_ctu %0d", per_ctu);
    require(per_ctu <= 26000, $sformatf("%0d cycles per CTU, over the 26000 allowed", per_ctu));
    wait_results(257);
    require(sb.cnt_bit_marks == 1, $sformatf("new_ctu set on %0d CTUs, 1 sent", sb.cnt_bit_marks));
    finish_test();
  endtask

  // TEST: ROWS OF THE PREVIOUS BLOCK AROUND THE CRITICAL GROUP
  // Block (1,0) of a CTU at ctu_x 0 has a single possible candidate, (-8,0) on cell (0,0), whose
  // rows are the block's own originals. Row 7 of that cell is placed around the first read of the
  // group that holds dx = -8, so the result shows whether the row counted.
  task automatic test_r1();
    int offsets [6];
    int group;
    int k;
    int tag;
    int planned;
    int t;
    int f;
    int exact_f3;
    int late_cases;
    bit counted;
    logic [159:0] value;
    offsets = '{-40, -3, -2, -1, 0, 30};
    watchdog_cycles = 60000;
    start_run();
    group = 56 / lanes;
    exact_f3 = 0;
    late_cases = 0;
    for (int i = 0; i < 6; i++)
      push_ctu(0, i);
    for (int i = 0; i < 6; i++) begin
      k = 2 * i;
      tag = i & 3;
      push_cmd(make_cmd(tag, 0, 0, 0, i, 0, 0, 16, 127, 1'b0));
      push_cmd(make_cmd(tag, 1, 0, 0, i, -8, 0, 16, 127, 1'b0));
      wait_started(k + 1);
      for (int r = 0; r < 7; r++)
        push_row(tag, 0, r, org_word(0, i, 1, r));
      while (rec_q.size() > 0 || rec_valid)
        tick();
      tick(3);

      planned = sb.predict_first_read(group, -100, 0);
      t = planned + offsets[i];
      f = sb.predict_first_read(group, t, 0);
      require(planned > 0 && t > cyc + 1, "critical group already under way");
      push_row(tag, 0, 7, org_word(0, i, 1, 7), t, 1'b1);
      while (sb.last_read[k + 1] < 0)
        tick();
      require(sb.last_row_cycle == t, $sformatf("row 7 accepted in cycle %0d, planned %0d", sb.last_row_cycle, t));
      require(sb.group_first[group] == f, $sformatf("critical group read first in cycle %0d, predicted %0d",
                                                    sb.group_first[group], f));

      counted = t <= f - 3;
      value = sb.expected[k + 1];
      for (int p = 0; p < 5; p++)
        if (counted)
          require(value[32 * p +: 32] == {16'd2, 8'd0, 8'hf8}, "counted case does not find (-8,0)");
        else
          require(value[32 * p +: 32] == {16'hffff, 16'd0}, "late case finds a candidate");
      if (t == f - 3)
        exact_f3++;
      if (t >= f - 2 && t <= f)
        late_cases++;
      $display("NOTE r1 case %0d: row 7 in cycle %0d, group %0d first read %0d (planned %0d), %s", i, t, group, f,
               planned, counted ? "counted" : "not counted");
      wait_results(k + 2);
    end
    require(exact_f3 >= 1 && sb.cnt_set_at_f3 >= 1, "no case with row 7 exactly three cycles before the first read");
    require(late_cases >= 1, "no case with row 7 less than three cycles before the first read");
    $display("FIGURE rec_visible_cycles 3");
    finish_test();
  endtask

  // TEST: ONE COMMAND AT A TIME WITH CONFLICTING ROWS
  bit burst_on = 1'b0;

  task automatic burst_process();
    int last_block;
    last_block = -1;
    while (burst_on) begin
      tick();
      if (!sb.reading || rec_q.size() > 0)
        continue;
      if (sb.reads_left() <= 12 && sb.rd_blk != last_block) begin
        last_block = sb.rd_blk;
        push_stale_burst((sb.cur_tag + 2) & 3, rng_test.range(4, 16), sb.needed_mask());
      end else if (rng_test.chance(2))
        push_stale_burst((sb.cur_tag + 2) & 3, rng_test.range(2, 24), sb.needed_mask());
    end
  endtask

  task automatic serial_blocks(int tag, int cx, int cy, int count);
    int k;
    for (int b = 0; b < count; b++) begin
      k = sb.nblk;
      push_cmd(block_cmd(tag, zx(b), zy(b), cx, cy));
      wait_results(k + 1);
    end
  endtask

  task automatic test_serial();
    watchdog_cycles = 80000;
    scan_out_shift();
    start_run();
    auto_recon = 1'b1;
    burst_on = 1'b1;
    fork
      burst_process();
    join_none
    push_ctu(1, 0);
    push_ctu(2, 0);
    serial_blocks(1, 1, 0, 12);
    serial_blocks(2, 2, 0, 12);
    set_config(window_regs(-8, -4, 8, 4));
    push_ctu(3, 0);
    serial_blocks(3, 3, 0, 24);
    burst_on = 1'b0;
    require(sb.cnt_holds > 200, $sformatf("only %0d held reads", sb.cnt_holds));
    finish_test();
  endtask

  // Each result of the phase but the last leaves in the cycle aim_offset after the next block's
  // last read. The last one waits for the first block of the next phase, and the first block of
  // the CTU has no result waiting ahead of it.
  task automatic aimed_phase(int offset, int block, int count);
    int first;
    int hits;
    int expected;
    first = sb.nblk;
    aim_offset = offset;
    ready_aimed = 1'b1;
    queue_blocks(0, 4, 0, block, count);
    wait_results(first + count - 1);
    hits = 0;
    expected = 0;
    for (int k = block == 0 ? first + 1 : first; k < first + count; k++) begin
      expected++;
      if (sb.res_cycle[k - 1] == sb.last_read[k] + offset)
        hits++;
    end
    require(hits == expected, $sformatf("%0d of %0d results left at the next last read plus %0d", hits, expected, offset));
  endtask

  // TEST: RESULT BACKPRESSURE AND INPUT GAPS
  task automatic test_backpressure();
    watchdog_cycles = 120000;
    start_run();
    cmd_gap = 30;
    org_gap = 30;
    rec_gap = 30;
    axil_jitter = 3;
    ready_spells = 1'b1;
    spell_low_min = 20;
    spell_low_max = 300;
    spell_high_min = 1;
    spell_high_max = 40;
    auto_recon = 1'b1;
    recon_max = 30;
    background_on = 1'b1;
    fork
      status_reads();
    join_none
    set_config(window_regs(-8, 0, 1, 1));
    push_ctu(1, 0);
    push_ctu(2, 0);
    queue_blocks(1, 1, 0, 0, 64);
    queue_blocks(2, 2, 0, 0, 64);
    wait_results(128);
    set_config(REGS_DEFAULT);
    spell_low_max = 200;
    push_ctu(3, 0);
    queue_blocks(3, 3, 0, 0, 12);
    wait_results(140);

    // head leaving around the push of the next result
    set_config(window_regs(-8, 0, 1, 1));
    push_ctu(4, 0);
    aimed_phase(7, 0, 12);
    aimed_phase(6, 12, 12);
    aimed_phase(8, 24, 12);
    aimed_phase(7, 36, 12);
    ready_aimed = 1'b0;
    wait_results(sb.nblk);
    require(sb.cnt_res_stalls > 2000, $sformatf("only %0d stalled result cycles", sb.cnt_res_stalls));
    finish_test();
  endtask

  // TEST: LATE, SHORT AND LONG ORIGINALS
  task automatic test_late_org();
    watchdog_cycles = 60000;
    start_run();
    auto_recon = 1'b1;
    org_gap = 10;
    queue_blocks(1, 1, 0, 0, 6);
    queue_blocks(2, 2, 0, 0, 6);
    queue_blocks(3, 3, 0, 0, 6);
    tick(400);
    require(sb.nload == 0, "a block loaded before its originals arrived");
    require(sb.nblk <= 5 && cmd_q.size() > 0, "the command queue kept accepting without originals");

    push_discarded(100);
    push_ctu(1, 0);
    push_discarded(300);
    push_discarded(1);
    push_ctu(2, 0);
    push_discarded(255);
    push_discarded(257);
    while (org_q.size() > 0)
      tick();
    tick(1500);
    push_ctu(3, 0);
    push_discarded(37);
    wait_results(18);
    wait_idle();
    require(sb.ctus_discarded == 6, $sformatf("%0d CTUs discarded, 6 sent", sb.ctus_discarded));
    finish_test();
  endtask

  // TEST: CORE RESET ALONE
  // The first command, beat and row after each reset are presented in the first cycle out of reset.
  task automatic first_cycle_access(int run, int tag, int cx, int cy);
    org_item_t item;
    push_cmd(block_cmd(tag, 0, 0, cx, cy), run, 1'b1);
    push_row(rng_test.range(0, 3), rng_test.range(0, 7), rng_test.range(0, 63), {rng_test.next(), rng_test.next()},
             run, 1'b1);
    if (org_q.size() > 0) begin
      item = org_q.pop_front();
      item.at = run;
      item.exact = 1'b1;
      org_q.push_front(item);
      push_ctu(cx, cy);
    end else begin
      push_ctu(cx, cy, run);
      item = org_q.pop_front();
      item.exact = 1'b1;
      org_q.push_front(item);
    end
  endtask

  task automatic test_core_reset();
    int run;
    int tag;
    int cx;
    int waited;
    regs_t r;
    logic [31:0] blocks;
    logic [31:0] drops;
    watchdog_cycles = 120000 + sweep_clk_cycles() * (phase_period_clk() + 100);
    core_first_reads = 1'b1;
    start_garbage(1'b0);
    cmd_gap = 20;
    org_gap = 20;
    rec_gap = 20;
    ready_spells = 1'b1;
    spell_low_min = 5;
    spell_low_max = 60;
    spell_high_min = 5;
    spell_high_max = 60;
    auto_recon = 1'b1;
    recon_max = 10;
    tag = 1;
    cx = 1;
    run = 0;
    for (int round = 0; round < 7; round++) begin
      if (round == 4) begin
        r = window_regs(-24, -8, 24, 8);
        r.mode = 32'h1;
        set_config(r);
      end

      // session traffic, its first access placed right after the previous reset
      // After the one-cycle reset of round 5, the core stays idle for 300 cycles, so that
      // STAT_LOAD's reads see the cleared figures before any CTU start could replace them.
      if (round == 0 || round == 6) begin
        if (round == 6)
          tick(300);
        push_ctu(cx, 0);
        push_cmd(block_cmd(tag, 0, 0, cx, 0));
      end else
        first_cycle_access(run, tag, cx, 0);
      queue_blocks(tag, cx, 0, 1, 9);
      push_ctu(cx + 1, 0);
      queue_blocks((tag + 1) & 3, cx + 1, 0, 0, 10);
      tag = (tag + 2) & 3;
      cx = cx + 2;
      if (round == 6)
        break;

      // reset trigger
      waited = 0;
      case (round)
        0: tick(rng_test.range(300, 1500));
        1: while (!(res_valid && !res_ready) && waited < 20000) begin
          tick();
          waited++;
        end
        2: while (!(sb.beat_count > 20 && sb.beat_count < 230) && waited < 20000) begin
          tick();
          waited++;
        end
        3: begin
          tick(rng_test.range(200, 800));
          while (!rec_xfer && waited < 20000) begin
            tick();
            waited++;
          end
        end
        // mid-CTU, with the figures of the session's first CTU in STAT_LOAD
        // (The scoreboard leaves a reset a few cycles after the port rises, and its state
        // until then is the session's before the reset.)
        default: begin
          while (!sb.running)
            tick();
          while (!(sb.nnew >= 2 && sb.ctu_starts_pending() == 0 && sb.reading) && waited < 20000) begin
            tick();
            waited++;
          end
          tick(rng_test.range(100, 500));
        end
      endcase
      require(waited < 20000, $sformatf("reset trigger of round %0d not reached", round));
      // Round 5 holds the port low for one edge, so that the core is in reset for one cycle,
      // in which STAT_LOAD must clear although the counts still hold the CTU's reads.
      if (round == 2)
        scan_core_reset(8, run);
      else if (round == 5)
        core_reset(1, run);
      else
        core_reset(8, run);
    end
    wait_idle();

    // A core reset inside a long CTU: the core has taken the CTU's 256th beat and discards
    // the beats after it. The rest, still sent, comes out of the reset as a short CTU of its
    // own, which the core discards and counts, so STAT_DROPS reads one discarded CTU in
    // check_status below. A long CTU that went on through the reset would not be counted.
    push_discarded(400);
    waited = 0;
    while (!sb.long_ctu && waited < 20000) begin
      tick();
      waited++;
    end
    require(waited < 20000, "the long CTU's 256th beat was not taken");
    core_reset(8, run);
    tick();
    require(org_q.size() > 0 && org_q.size() < 256,
            $sformatf("%0d beats of the long CTU are left after the reset, 1 to 255 planned", org_q.size()));
    while (org_q.size() > 0)
      tick();
    wait_idle();
    require(sb.ctus_discarded == 1,
            $sformatf("%0d CTUs discarded after the reset inside a long CTU, 1 sent", sb.ctus_discarded));

    // the status registers hold their counts through a long core reset, then read zero
    check_status();
    blocks = {16'd0, 16'(sb.blocks_done)};
    drops = {16'(sb.ctus_discarded), 16'(sb.rows_dropped)};
    fork
      core_reset(120, run);
      begin
        tick(40);
        axil_expect(8'h1c, blocks);
        axil_expect(8'h20, drops);
        axil_expect(8'h24, load_last_value);
      end
    join
    while (!sb.running)
      tick();

    // the sweep below must span a handshake round, measured here
    measure_round(sweep_clk_cycles(), 0);

    // Each anchor lasts a round, so that the AXI4-Lite half has dropped ack when the core leaves
    // reset and the core starts a round in its first cycle out.
    for (int offset = 0; offset < sweep_clk_cycles(); offset++) begin
      align_clk_phase();
      core_reset(round_clk_cycles(), run);
      tick(offset);
      core_reset(8, run);
    end

    // the core works on the kept copy after the sweep
    first_cycle_access(run, tag, cx, 0);
    queue_blocks(tag, cx, 0, 1, 3);
    wait_idle();
    finish_test();
  endtask

  // TEST: AXI4-LITE RESET ALONE
  // The AXI4-Lite side runs on random inputs before its first reset, which comes alone with the
  // core out of reset. The core's handshake has no promise until then.
  task automatic start_axil_garbage(output int cfg_ok);
    int rise;
    int arun;
    sb.axil_run_clk = NEVER;
    axil_arm_allowed = 1'b0;
    axil_rst_n = 1'b1;
    axil_garbage = 1'b1;
    fork
      begin
        repeat (12) clk_edge();
        rst_n = 1'b1;
      end
    join_none
    repeat (60) axil_edge();
    axil_garbage = 1'b0;
    axil_clear();
    axil_arm_allowed = 1'b1;
    require(sb.running, "core not out of reset before the AXI4-Lite reset");
    sb.add_free(0, cyc + 1);
    axil_reset(8, 1'b1, rise, arun);
    cfg_ok = rise + 56;
    axil_first_read(arun);
    axil_expect(8'h04, 32'h0000_0003);
    read_id();
    load_reads_on = 1'b1;
  endtask

  function automatic regs_t nondefault(int i);
    regs_t r;
    r = window_regs(-16 - 4 * (i % 3), -8, 12 + 4 * (i % 4), 3 + (i % 3));
    r.mode = 32'(2 - (i % 2));
    if (i % 4 == 3)
      r.pic_size = {16'd700, 16'd900};
    return r;
  endfunction

  // The register file with one register away from its default, for the write in the first
  // cycle out of AXI4-Lite reset round i
  function automatic regs_t first_cycle_regs(int i);
    regs_t r;
    regs_t other;
    r = REGS_DEFAULT;
    other = nondefault(i);
    case (i % 6)
      0: r.mode = 32'h0000_0001;
      1: r.win_pos = other.win_pos;
      2: r.win_size = other.win_size;
      3: r.pic_size = {16'd700, 16'd900};
      4: r.tile0 = 32'h0000_0f00 << (i % 4);
      default: r.tile1 = 32'h00f0_0000 >> (i % 4);
    endcase
    return regs_mask(r);
  endfunction

  task automatic axil_leave_pending(bit read);
    axil_acquire();
    axil_edge();
    if (read) begin
      axil_araddr = 8'h00;
      axil_arvalid = 1'b1;
      axil_rready = 1'b0;
      @(negedge axil_clk);
      while (!axil_arready)
        @(negedge axil_clk);
      axil_edge();
      axil_arvalid = 1'b0;
    end else begin
      axil_awaddr = 8'h04;
      axil_awvalid = 1'b1;
      axil_wdata = sb.regfile.mode;
      axil_wstrb = 4'hf;
      axil_wvalid = 1'b1;
      axil_bready = 1'b0;
      @(negedge axil_clk);
      while (!(axil_awready && axil_wready))
        @(negedge axil_clk);
      axil_edge();
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
    end
    repeat (4) axil_edge();
    @(negedge axil_clk);
    require(read ? axil_rvalid : axil_bvalid, "AXI4-Lite response not pending before the reset");
  endtask

  task automatic test_axil_reset();
    int base;
    int cfg_ok;
    int seq;
    int k;
    int rise;
    int arun;
    int done;
    int idx;
    regs_t fc;
    localparam int ROUND = 600;
    localparam int PEND = 16;
    watchdog_cycles = 60000 + 3 * ROUND_AXIL * (phase_period_clk() + 100);
    start_axil_garbage(cfg_ok);
    // the sweep below must span a handshake round, measured here
    measure_round(0, 3 * ROUND_AXIL);

    // The core holds req high through each anchor, so the hold register loads in the first cycle
    // out of it. The core keeps a copy away from the defaults until the first copy after the
    // sweep, and CTU A of round 0 must take the defaults.
    set_config(nondefault(16));
    load_reads_pause();
    for (int offset = 0; offset < 3 * ROUND_AXIL; offset++) begin
      align_axil_phase();
      axil_reset(8, 1'b1, rise, arun);
      repeat (offset) axil_edge();
      axil_reset(8, 1'b1, rise, arun);
    end
    cfg_ok = rise + 56;
    axil_first_read(arun);
    axil_expect(8'h04, 32'h0000_0003);
    load_reads_on = 1'b1;

    auto_recon = 1'b1;
    base = acyc;
    seq = 1;
    push_ctu(seq, 0);
    for (int i = 0; i < 16; i++) begin
      // CTU A on the defaults, after the window of the previous reset, then its own cells
      wait_cycle(cfg_ok);
      k = sb.nblk;
      push_cmd(block_cmd(seq & 3, 2, 2, seq, 0));
      wait_started(k);
      push_ctu_rows(seq & 3, seq, 0);
      set_config(nondefault(i));
      push_ctu(seq + 1, 0);
      while (!(sb.nres > k && sb.nwhole >= 2 * i + 2 && sb.idle() && rec_q.size() == 0))
        tick();
      // The reset port falls just after the edge that ends axil cycle base + ROUND + i + 1,
      // whether or not an access is left pending.
      require(acyc < base + ROUND + i - PEND, $sformatf("round %0d overran its %0d axil cycles", i, ROUND));
      while (acyc < base + ROUND + i - PEND)
        axil_edge();

      // CTU B starts inside the reset and keeps the core's copy, searching A's cells on its left
      load_reads_pause();
      if (i % 3 != 0)
        axil_leave_pending(i % 3 == 1);
      require(acyc < base + ROUND + i, $sformatf("round %0d: the access left pending overran its %0d axil cycles",
                                                 i, PEND));
      while (acyc < base + ROUND + i)
        axil_edge();
      // round 7 resets in scan mode, with a read response waiting
      k = sb.nblk;
      scan_mode = i == 7;
      fork
        axil_reset(i % 2 == 0 ? 8 : 12, 1'b1, rise, arun);
        begin
          tick(2);
          push_cmd(block_cmd((seq + 1) & 3, 1, 2, seq + 1, 0), cyc + 1, 1'b1);
        end
      join
      require(sb.nstart > k && sb.start[k] < rise, "CTU B did not start inside the AXI4-Lite reset");
      // a read of STAT_LOAD, expecting 0, and a write that moves one register away from its
      // default, both in the first cycle out of reset
      fc = first_cycle_regs(i);
      idx = i % 6;
      axil_first_cycle(arun, 8'h24, 32'h0, reg_addr(idx), regs_field(fc, idx), done);
      load_first_reads++;
      sb.regfile = fc;
      sb.add_free(rise, done + 50);
      sb.add_cfg(done + 50, fc);

      // scan mode ends once the synchronizer has released
      repeat (2) axil_edge();
      scan_mode = 1'b0;

      // the write landed and WIN_SIZE kept its default unless written; the defaults are
      // written back before CTU A
      load_reads_on = 1'b1;
      axil_expect(reg_addr(idx), regs_field(fc, idx));
      axil_expect(8'h0c, regs_field(fc, 2));
      set_config(REGS_DEFAULT);
      cfg_ok = cyc;
      base = arun;
      seq = seq + 2;
      push_ctu(seq, 0);
    end
    wait_results(32);
    finish_test();
  endtask

  // TEST: BOTH RESETS TOGETHER
  task automatic push_top_cells(int tag, int cx, int cy);
    for (int c = 0; c < 8; c++)
      push_cell(tag, cx, cy, c, 0);
  endtask

  task automatic reset_both(int delay, output int run, output int arun);
    int rise;
    fork
      begin
        repeat (delay) clk_edge();
        core_reset(8, run);
      end
      axil_reset(8, 1'b0, rise, arun);
    join
  endtask

  task automatic test_both_resets();
    int base;
    int seq;
    int run;
    int rise;
    int arun;
    int k;
    int session;
    int done;
    int delays;
    localparam int ROUND = 800;
    delays = int'($ceil(1.883 / period_ns));
    watchdog_cycles = 80000 + delays * 3 * ROUND_AXIL * (phase_period_clk() + 100);
    start_garbage(1'b1);
    // the sweep below must span a handshake round, measured here
    measure_round(0, 3 * ROUND_AXIL);

    // Both resets of a pair start together, and the swept core reset comes delay clk cycles
    // later, so that the swept pairs reach the core's round in each clk cycle of an axil_clk
    // cycle. The core holds a copy away from the defaults before the sweep, and the CTU after
    // it must take the defaults.
    set_config(nondefault(17));
    load_reads_pause();
    for (int delay = 0; delay < delays; delay++)
      for (int offset = 0; offset < 3 * ROUND_AXIL; offset++) begin
        align_axil_phase();
        reset_both(0, run, arun);
        repeat (offset) axil_edge();
        reset_both(delay, run, arun);
      end
    axil_first_read(arun);
    load_reads_on = 1'b1;
    while (!sb.running)
      tick();
    axil_expect(8'h04, 32'h0000_0003);
    push_ctu(0, 0);
    push_cmd(block_cmd(0, 0, 0, 0, 0));
    wait_idle();

    // Each round's resets fall one axil_clk cycle later than the last after the release, and
    // from round 9 on the core reset starts one clk cycle after the AXI4-Lite reset.
    auto_recon = 1'b1;
    base = acyc;
    seq = 1;
    push_ctu(seq, 0);
    for (int i = 0; i < 17; i++) begin
      // CTU X on its own copy, its top cells back before its second and third block
      set_config(nondefault(i));
      k = sb.nblk + cmd_q.size();
      push_cmd(block_cmd(seq & 3, 0, 0, seq, 0));
      wait_started(k);
      push_top_cells(seq & 3, seq, 0);
      push_cmd(block_cmd(seq & 3, 2, 1, seq, 0));
      push_cmd(block_cmd(seq & 3, 3, 1, seq, 0));
      seq++;
      wait_idle();
      if (i % 5 == 4)
        check_status();
      require(acyc < base + ROUND + i, $sformatf("round %0d overran its %0d axil cycles", i, ROUND));
      load_reads_pause();
      require(acyc < base + ROUND + i, $sformatf("round %0d overran its %0d axil cycles", i, ROUND));
      while (acyc < base + ROUND + i)
        axil_edge();

      // both resets, then CTU Y on the defaults
      session = sb.session;
      fork
        begin
          if (i >= 9)
            clk_edge();
          core_reset(8, run);
          first_cycle_access(run, seq & 3, seq, 0);
          push_ctu(seq + 1, 0);
        end
        begin
          axil_reset(8, 1'b0, rise, arun);
          // a read of STAT_LOAD, expecting 0, and a write of MODE in the first cycle out of
          // reset; the write writes the default, so that CTU Y takes the defaults whichever copy
          // it gets
          axil_first_cycle(arun, 8'h24, 32'h0, 8'h04, 32'h0000_0003, done);
          load_first_reads++;
          load_reads_on = 1'b1;
          axil_expect(8'h04, 32'h0000_0003);
        end
      join
      while (!(sb.running && sb.session > session && sb.nstart > 0))
        tick();
      push_top_cells(seq & 3, seq, 0);
      push_cmd(block_cmd(seq & 3, 2, 1, seq, 0));
      base = arun;
      seq++;
    end
    wait_idle();
    finish_test();
  endtask

  // TEST: CTU TAGS
  task automatic test_tags();
    int kd;
    int a0;
    int s;
    logic [159:0] value;
    watchdog_cycles = 160000;
    start_run();
    auto_recon = 1'b1;

    // CTU A (tag 0) returns its last three blocks only after CTU B (tag 1) has started
    push_ctu(2, 0);
    push_ctu(3, 0);
    queue_blocks(0, 2, 0, 0, 8);
    for (int k = 5; k < 8; k++)
      recon_skip[k] = 1'b1;
    recon_skip[15] = 1'b1;
    queue_blocks(1, 3, 0, 0, 8);
    wait_started(8);
    for (int b = 5; b < 8; b++)
      push_cell(0, 2, 0, zx(b), zy(b));
    push_stale_burst(3, 12, 0);
    push_stale_burst(2, 12, 0);
    wait_results(16);

    // CTU C jumps from tag 1 to tag 3, so both bitmaps clear and B's last rows are stale
    push_ctu(4, 0);
    queue_blocks(3, 4, 0, 0, 6);
    recon_skip[16] = 1'b1;
    wait_started(16);
    push_cell(1, 3, 0, zx(7), zy(7));
    wait_results(22);

    // CTU E (tag 0, one block) follows C, so C's slot stays valid as E's left slot
    push_ctu(5, 0);
    queue_blocks(0, 5, 0, 0, 1);
    wait_results(23);

    // CTU D (tag 1) starts in a known cycle, with four cells of rows around its start. C's cell
    // (0,0) was never sent, so its tag 3 rows before the start set a cell that the start clears.
    push_ctu(6, 0);
    while (sb.nwhole < 5)
      tick();
    wait_idle();
    kd = sb.nblk;
    recon_skip[kd] = 1'b1;
    a0 = cyc + 40;
    s = a0 + 11;
    for (int r = 0; r < 8; r++)
      push_row(1, 5, 40 + r, rec_word(6, 0, 5, 40 + r), s - 20 + r, 1'b1);
    for (int r = 0; r < 8; r++)
      push_row(3, 0, r, org_word(6, 0, 1, r), s - 10 + r, 1'b1);
    for (int r = 0; r < 8; r++)
      push_row(1, 6, 48 + r, rec_word(6, 0, 6, 48 + r), s - 2 + r, 1'b1);
    for (int r = 0; r < 8; r++)
      push_row(0, 4, 32 + r, rec_word(5, 0, 4, 32 + r), s + 6 + r, 1'b1);
    push_cmd(make_cmd(1, 0, 0, 6, 0, -8, 0, 16, 127, 1'b0), a0, 1'b1);
    push_cmd(make_cmd(1, 1, 0, 6, 0, -8, 0, 16, 127, 1'b0));
    push_cmd(block_cmd(1, 0, 1, 6, 0));
    push_cmd(block_cmd(1, 6, 7, 6, 0));
    push_cmd(block_cmd(1, 7, 7, 6, 0));
    wait_started(kd);
    require(sb.start[kd] == s, $sformatf("CTU D started in cycle %0d, planned %0d", sb.start[kd], s));
    wait_results(kd + 2);
    value = sb.expected[kd + 1];
    require(value[15:0] != 16'h00f8, "cell cleared at the CTU start still gives (-8,0)");
    push_block_rows(kd, 0);
    wait_results(kd + 5);

    require(sb.cnt_set_cancelled >= 1, "no set cancelled by a CTU start");
    require(sb.cnt_tag_jumps >= 1, "no jump in the tags");
    require(sb.cnt_left_rows >= 32, $sformatf("only %0d rows of a left CTU", sb.cnt_left_rows));
    require(sb.cnt_stale_rows >= 40, $sformatf("only %0d stale rows", sb.cnt_stale_rows));
    tag_cases();
    finish_test();
  endtask

  // TAG REPEATS AND CELLS WITH DROPPED ROWS
  // Flat pixels make each cost a count of the rows that came from another CTU.
  localparam logic [159:0] ALL_INVALID = {5{32'hffff_0000}};

  function automatic logic [159:0] left8_word(int c8, int c_top, int c_bottom, int c_left, int c_right);
    return {16'(c_right), 16'h00f8, 16'(c_left), 16'h00f8, 16'(c_bottom), 16'h00f8, 16'(c_top), 16'h00f8,
            16'(c8), 16'h00f8};
  endfunction

  task automatic push_flat_ctu(int value);
    for (int n = 0; n < 256; n++)
      push_beat({16{8'(value)}}, n == 255, n == 0);
  endtask

  task automatic push_flat_row(int tag, int wcol, int row, int value, int at = 0, bit exact = 0);
    push_row(tag, wcol, row, {8{8'(value)}}, at, exact);
  endtask

  task automatic push_flat_cmd(int tag, int bx, int by, int cx, bit new_ctu = 1'b0, int at = 0, bit exact = 0);
    push_cmd(make_cmd(tag, bx, by, cx, 1, 0, 0, 0, 127, 1'b0, new_ctu), at, exact);
  endtask

  // The eight rows of cell row 0 at word column wcol, taken before the next step
  task automatic flat_cell(int tag, int wcol, int value);
    for (int row = 0; row < 8; row++)
      push_flat_row(tag, wcol, row, value);
    tick(20);
  endtask

  // One block of a new CTU at ctu_x cx with flat originals, waited to its result
  task automatic flat_block(int tag, int bx, int by, int cx, int value, output int k, input bit new_ctu = 1'b0);
    k = sb.nblk + cmd_q.size();
    push_flat_ctu(value);
    push_flat_cmd(tag, bx, by, cx, new_ctu);
    wait_results(k + 1);
  endtask

  // Cell (0,7) of tag 0 at value 50, one row a cycle, then block (0,0) of the tag 1 CTU at cx,
  // whose candidate (-8,0) lies on that cell
  task automatic left_cell_probe(int cx, output int k, input bit new_ctu = 1'b0);
    int t;
    t = cyc + 10;
    for (int row = 0; row < 8; row++)
      push_flat_row(0, 7, row, 50, t + row, 1'b1);
    k = sb.nblk + cmd_q.size();
    push_flat_cmd(1, 0, 0, cx, new_ctu, t + 12, 1'b1);
    wait_results(k + 1);
  endtask

  task automatic expect_drops(string what);
    logic [31:0] data;
    logic [1:0] resp;
    wait_idle();
    tick(150);
    axil_read(8'h20, data, resp);
    require(resp == 2'b00 && data == {16'(sb.ctus_discarded), 16'(sb.rows_dropped)},
            $sformatf("%s: STAT_DROPS reads %h, expected %0d rows dropped", what, data, sb.rows_dropped));
  endtask

  task automatic expect_result(int k, logic [159:0] value, string what);
    require(sb.expected[k] == value, $sformatf("%s: block %0d expected %h, scoreboard holds %h", what, k, value,
                                                sb.expected[k]));
  endtask

  task automatic tag_cases();
    int run;
    int k;
    int a0;
    int s;
    int t;
    regs_t r;
    auto_recon = 1'b0;
    core_reset(8, run);
    wait_cycle(run + 1);
    r = REGS_DEFAULT;
    r.mode = 32'h2;
    r.win_pos = 32'h00f8;
    r.win_size = 32'h0;
    set_config(r);

    // A tag that repeats after three skipped CTUs starts a new CTU, whose cell is unwritten
    flat_block(0, 5, 5, 1, 0, k);
    flat_cell(0, 0, 50);
    flat_block(0, 1, 0, 5, 200, k);
    expect_result(k, ALL_INVALID, "CTU 4 after CTU 0 with the same tag");
    flat_block(1, 5, 5, 6, 100, k);
    flat_cell(1, 0, 100);
    k = sb.nblk + cmd_q.size();
    push_flat_cmd(1, 1, 0, 6);
    wait_results(k + 1);
    expect_result(k, left8_word(0, 0, 0, 0, 0), "CTU 5 searches its own originals");

    // Rows 0 to 4 of a cell are classified before its CTU starts, rows 5 to 7 after
    core_reset(8, run);
    wait_cycle(run + 1);
    flat_block(1, 5, 5, 1, 0, k);
    flat_block(2, 5, 5, 1, 0, k);
    flat_cell(2, 0, 30);
    flat_block(3, 5, 5, 1, 0, k);
    push_flat_ctu(90);
    while (sb.nwhole < 4)
      tick();
    wait_idle();
    k = sb.nblk;
    a0 = cyc + 40;
    s = a0 + 11;
    for (int row = 0; row < 8; row++)
      push_flat_row(0, 0, row, 90, s - 7 + row, 1'b1);
    push_cmd(make_cmd(0, 5, 5, 1, 1, 0, 0, 0, 127, 1'b0), a0, 1'b1);
    wait_started(k);
    require(sb.start[k] == s, $sformatf("CTU with tag 0 started in cycle %0d, planned %0d", sb.start[k], s));
    wait_results(k + 1);
    tick(20);
    push_flat_cmd(0, 1, 0, 1);
    wait_results(k + 2);
    expect_result(k + 1, ALL_INVALID, "cell whose rows 0 to 4 were dropped before the CTU start");

    // A core reset while a cell comes in: its row 3 falls before the next CTU start. The first
    // CTU after the reset has tag 3, so rows 4 to 7 are kept, and the next one follows it.
    core_reset(8, run);
    wait_cycle(run + 1);
    flat_block(0, 5, 5, 1, 0, k);
    flat_block(1, 5, 5, 1, 0, k);
    flat_cell(1, 7, 40);
    flat_block(2, 5, 5, 1, 0, k);
    flat_block(3, 5, 5, 1, 0, k);
    t = cyc + 10;
    for (int row = 0; row < 3; row++)
      push_flat_row(3, 7, row, 90, t + 150 * row, 1'b1);
    wait_cycle(t + 300 + 5);
    core_reset(8, run);
    wait_cycle(run + 1);
    push_flat_row(3, 7, 3, 90, run + 100, 1'b1);
    for (int row = 4; row < 8; row++)
      push_flat_row(3, 7, row, 90, run + 400 + 150 * (row - 4), 1'b1);
    k = sb.nblk + cmd_q.size();
    push_flat_ctu(90);
    push_flat_cmd(3, 5, 5, 0);
    wait_started(k);
    require(sb.start[k] > run + 102 && sb.start[k] < run + 400,
            $sformatf("CTU after the reset started in cycle %0d, planned between cycles %0d and %0d", sb.start[k],
                      run + 103, run + 399));
    wait_cycle(run + 850 + 10);
    wait_results(k + 1);
    push_flat_ctu(90);
    push_flat_cmd(0, 0, 0, 1);
    wait_results(k + 2);
    expect_result(k + 1, ALL_INVALID, "left cell whose row 3 was dropped after a core reset");
    require(sb.cnt_set_refused >= 2, $sformatf("only %0d cell sets refused", sb.cnt_set_refused));
    case_bit_alone();
    case_bit_after_skip();
    case_bit_marks();
    case_position_jump();
    case_after_reset();
    case_after_ctu_x_63();
    case_right_neighbour();
    case_stale_top();
  endtask

  // NEW_CTU BIT
  // Same tag and position after skipped CTUs, told apart only by the bit
  task automatic case_bit_alone();
    int run;
    int k;
    int starts;
    core_reset(8, run);
    wait_cycle(run + 1);
    starts = sb.cnt_bit_starts;
    flat_block(0, 5, 5, 1, 0, k);
    flat_cell(0, 0, 50);
    flat_block(0, 1, 0, 1, 200, k, 1'b1);
    expect_result(k, ALL_INVALID, "CTU 4 at the position and tag of CTU 0, started by new_ctu");
    flat_block(1, 5, 5, 1, 100, k);
    flat_cell(1, 0, 100);
    k = sb.nblk + cmd_q.size();
    push_flat_cmd(1, 1, 0, 1);
    wait_results(k + 1);
    expect_result(k, left8_word(0, 0, 0, 0, 0), "CTU 5 after a CTU started by new_ctu searches its own originals");
    require(sb.cnt_bit_starts == starts + 1,
            $sformatf("%0d CTU starts made by the new_ctu bit alone, 1 sent", sb.cnt_bit_starts - starts));
  endtask

  // Tag 1 at ctu_x 6 after tag 0 at ctu_x 5, with cell (0,7) of tag 0 sent between the two
  // starts. Without the bit the CTU is the right neighbour and keeps that cell. With the bit it
  // came after skipped CTUs: the cell is gone at its start and later left rows are dropped.
  task automatic case_bit_after_skip();
    int run;
    int k;
    int dropped;
    int clears;
    core_reset(8, run);
    wait_cycle(run + 1);
    flat_block(0, 5, 5, 5, 0, k);
    push_flat_ctu(200);
    left_cell_probe(6, k);
    expect_result(k, left8_word(9600, 4800, 4800, 4800, 4800), "left cell kept at the start of the right neighbour");

    core_reset(8, run);
    wait_cycle(run + 1);
    dropped = sb.cnt_left_dropped;
    clears = sb.cnt_bit_clears;
    flat_block(0, 5, 5, 5, 0, k);
    push_flat_ctu(200);
    left_cell_probe(6, k, 1'b1);
    expect_result(k, ALL_INVALID, "left cell at a start with new_ctu set after skipped CTUs");
    left_cell_probe(6, k);
    expect_result(k, ALL_INVALID, "left rows after a start with new_ctu set after skipped CTUs");
    expect_drops("left rows after a start with new_ctu set after skipped CTUs");
    require(sb.cnt_left_dropped == dropped + 8,
            $sformatf("%0d left rows dropped after a start with new_ctu set, 8 sent", sb.cnt_left_dropped - dropped));
    require(sb.cnt_bit_clears == clears + 1,
            $sformatf("%0d left slots cleared by new_ctu, 1 sent", sb.cnt_bit_clears - clears));
  endtask

  // The bit on CTUs that start anyway. On the first after the reset it changes nothing, on one
  // that follows its left neighbour it clears the left slot.
  task automatic case_bit_marks();
    int run;
    int k;
    int marks;
    core_reset(8, run);
    wait_cycle(run + 1);
    marks = sb.cnt_bit_marks;
    flat_block(0, 5, 5, 1, 0, k, 1'b1);
    flat_cell(0, 7, 60);
    flat_block(1, 0, 0, 2, 20, k, 1'b1);
    expect_result(k, ALL_INVALID, "left cell at a right neighbour's start with new_ctu set");
    for (int row = 8; row < 16; row++)
      push_flat_row(0, 7, row, 30);
    tick(20);
    k = sb.nblk + cmd_q.size();
    push_flat_cmd(1, 0, 1, 2);
    wait_results(k + 1);
    expect_result(k, ALL_INVALID, "left rows after a right neighbour's start with new_ctu set");
    require(sb.cnt_bit_marks == marks + 2,
            $sformatf("%0d new_ctu bits on CTUs that start anyway, 2 sent", sb.cnt_bit_marks - marks));
  endtask

  // LEFT SLOT AFTER A CLEAR OF BOTH SLOTS
  // Each case ends with tag 0 rows of cell (0,7) after the start of a tag 1 CTU. They are kept
  // only when that CTU follows its left neighbour.
  task automatic case_position_jump();
    int run;
    int k;
    int dropped;
    core_reset(8, run);
    wait_cycle(run + 1);
    dropped = sb.cnt_left_dropped;
    flat_block(0, 5, 5, 5, 0, k);
    flat_block(1, 5, 5, 1, 200, k);
    left_cell_probe(1, k);
    expect_result(k, ALL_INVALID, "left rows after a jump in position");
    expect_drops("left rows after a jump in position");
    require(sb.cnt_left_dropped == dropped + 8,
            $sformatf("%0d left rows dropped after a jump in position, 8 sent", sb.cnt_left_dropped - dropped));
  endtask

  // The left neighbour comes before a core reset, so only the reset clears the left slot
  task automatic case_after_reset();
    int run;
    int k;
    int dropped;
    core_reset(8, run);
    wait_cycle(run + 1);
    flat_block(0, 5, 5, 0, 0, k);
    core_reset(8, run);
    wait_cycle(run + 1);
    dropped = sb.cnt_left_dropped;
    flat_block(1, 5, 5, 1, 200, k);
    left_cell_probe(1, k);
    expect_result(k, ALL_INVALID, "left rows after the first CTU start since a core reset");
    expect_drops("left rows after the first CTU start since a core reset");
    require(sb.cnt_left_dropped == dropped + 8,
            $sformatf("%0d left rows dropped after a core reset, 8 sent", sb.cnt_left_dropped - dropped));
  endtask

  // The candidate lies outside the picture at ctu_x 0, so only STAT_DROPS shows the rows
  task automatic case_after_ctu_x_63();
    int run;
    int k;
    int dropped;
    core_reset(8, run);
    wait_cycle(run + 1);
    dropped = sb.cnt_left_dropped;
    flat_block(0, 5, 5, 63, 0, k);
    flat_block(1, 5, 5, 0, 200, k);
    left_cell_probe(0, k);
    expect_result(k, ALL_INVALID, "candidate left of ctu_x 0");
    expect_drops("left rows at ctu_x 0 after ctu_x 63");
    require(sb.cnt_left_dropped == dropped + 8,
            $sformatf("%0d left rows dropped at ctu_x 0 after ctu_x 63, 8 sent", sb.cnt_left_dropped - dropped));
  endtask

  task automatic case_right_neighbour();
    int run;
    int k;
    int kept;
    core_reset(8, run);
    wait_cycle(run + 1);
    kept = sb.cnt_left_rows;
    flat_block(0, 5, 5, 0, 0, k);
    flat_block(1, 5, 5, 1, 200, k);
    left_cell_probe(1, k);
    expect_result(k, left8_word(9600, 4800, 4800, 4800, 4800), "left rows at ctu_x 1 after ctu_x 0");
    expect_drops("left rows at ctu_x 1 after ctu_x 0");
    require(sb.cnt_left_rows == kept + 8,
            $sformatf("%0d left rows kept at ctu_x 1 after ctu_x 0, 8 sent", sb.cnt_left_rows - kept));
  endtask

  // A cell's row 0 is dropped before its CTU starts, and a stale row 0 of the other tag of the
  // same slot comes after the start. Neither may let the cell's row 7 set it.
  task automatic case_stale_top();
    int run;
    int k;
    int a0;
    int s;
    int refused;
    core_reset(8, run);
    wait_cycle(run + 1);
    refused = sb.cnt_set_refused;
    flat_block(3, 5, 5, 1, 0, k);
    push_flat_ctu(90);
    while (sb.nwhole < 2)
      tick();
    wait_idle();
    k = sb.nblk;
    a0 = cyc + 40;
    s = a0 + 11;
    push_flat_row(0, 0, 0, 90, s - 4, 1'b1);
    push_flat_row(2, 0, 0, 90, s - 1, 1'b1);
    for (int row = 1; row < 8; row++)
      push_flat_row(0, 0, row, 90, s - 1 + row, 1'b1);
    push_cmd(make_cmd(0, 5, 5, 1, 1, 0, 0, 0, 127, 1'b0), a0, 1'b1);
    wait_started(k);
    require(sb.start[k] == s, $sformatf("CTU with tag 0 started in cycle %0d, planned %0d", sb.start[k], s));
    wait_results(k + 1);
    tick(20);
    push_flat_cmd(0, 1, 0, 1);
    wait_results(k + 2);
    expect_result(k + 1, ALL_INVALID, "cell with a stale row 0 of the same slot after its CTU start");
    require(sb.cnt_set_refused == refused + 1, "row 7 of the cell with a stale row 0 was not refused");
  endtask

  // TEST: EDGES AND REGISTER RULES
  task automatic read_at_write(logic [7:0] addr, logic [31:0] value, logic [31:0] old);
    logic [31:0] data;
    bit got_read;
    bit got_write;
    axil_acquire();
    axil_edge();
    axil_awaddr = addr;
    axil_awvalid = 1'b1;
    axil_wdata = value;
    axil_wstrb = 4'hf;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    @(negedge axil_clk);
    require(axil_awready && axil_wready, "idle AXI4-Lite slave does not take a write at once");
    axil_edge();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    @(negedge axil_clk);
    require(axil_arready, "idle AXI4-Lite slave does not take a read at once");
    axil_edge();
    axil_arvalid = 1'b0;
    got_read = 0;
    got_write = 0;
    for (int i = 0; i < 8 && !(got_read && got_write); i++) begin
      @(negedge axil_clk);
      if (axil_rvalid && !got_read) begin
        got_read = 1;
        data = axil_rdata;
      end
      if (axil_bvalid)
        got_write = 1;
      axil_edge();
      if (got_read)
        axil_rready = 1'b0;
      if (got_write)
        axil_bready = 1'b0;
    end
    axil_rready = 1'b0;
    axil_bready = 1'b0;
    axil_busy = 1'b0;
    require(got_read && got_write, "read or write response missing");
    require(data == old, $sformatf("read in the edge of the write returned %h, expected the old %h", data, old));
    axil_expect(addr, value);
  endtask

  // Every byte lane of a register alone, then every lane but that one
  task automatic byte_strobes(int index);
    regs_t ones;
    logic [31:0] mask;
    logic [31:0] lane;
    logic [31:0] value;
    int done;
    ones = '1;
    mask = regs_field(regs_mask(ones), index);
    for (int b = 0; b < 4; b++) begin
      lane = 32'hff << (8 * b);
      value = rng_axil.next();
      axil_write(reg_addr(index), value, 4'hf, 2'b00, done);
      axil_expect(reg_addr(index), value & mask);
      axil_write(reg_addr(index), ~value, 4'(1 << b), 2'b00, done);
      axil_expect(reg_addr(index), (value ^ lane) & mask);
      axil_write(reg_addr(index), value, 4'hf ^ 4'(1 << b), 2'b00, done);
      axil_expect(reg_addr(index), (value ^ lane) & mask);
    end
  endtask

  // A second write is taken while the first response waits, and performed only after it
  task automatic write_behind_response(logic [7:0] addr, logic [31:0] first, logic [31:0] second);
    int responses;
    axil_acquire();
    axil_edge();
    axil_awaddr = addr;
    axil_awvalid = 1'b1;
    axil_wdata = first;
    axil_wstrb = 4'hf;
    axil_wvalid = 1'b1;
    axil_bready = 1'b0;
    @(negedge axil_clk);
    require(axil_awready && axil_wready, "idle AXI4-Lite slave does not take a write at once");
    axil_edge();
    axil_wdata = second;
    @(negedge axil_clk);
    while (!(axil_awready && axil_wready))
      @(negedge axil_clk);
    require(axil_bvalid, "second write taken before the first response");
    axil_edge();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    repeat (6) begin
      @(negedge axil_clk);
      require(axil_bvalid && !axil_awready && !axil_wready, "held write not waiting for the response");
      axil_edge();
    end
    axil_busy = 1'b0;
    axil_expect(addr, first);

    axil_acquire();
    axil_edge();
    axil_bready = 1'b1;
    responses = 0;
    for (int i = 0; i < 8 && responses < 2; i++) begin
      @(negedge axil_clk);
      if (axil_bvalid) begin
        require(axil_bresp == 2'b00, "write behind a response not answered OKAY");
        responses++;
      end
      axil_edge();
    end
    axil_bready = 1'b0;
    axil_busy = 1'b0;
    require(responses == 2, "write behind a response gave no response of its own");
    axil_expect(addr, second);
  endtask

  // A second read address waits while the first read response is not taken
  task automatic read_behind_response(logic [7:0] addr, logic [31:0] value);
    axil_acquire();
    axil_edge();
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    axil_rready = 1'b0;
    @(negedge axil_clk);
    require(axil_arready, "idle AXI4-Lite slave does not take a read at once");
    axil_edge();
    axil_araddr = 8'h00;
    repeat (6) begin
      @(negedge axil_clk);
      require(axil_rvalid && !axil_arready, "axil_arready high while a read response waits");
      axil_edge();
    end
    axil_rready = 1'b1;
    @(negedge axil_clk);
    require(axil_rvalid && axil_rdata == value && axil_rresp == 2'b00,
            $sformatf("first read returned %h, expected %h", axil_rdata, value));
    axil_edge();
    @(negedge axil_clk);
    require(!axil_rvalid && axil_arready, "second read not taken once the first response left");
    axil_edge();
    axil_arvalid = 1'b0;
    @(negedge axil_clk);
    require(axil_rvalid && axil_rdata == id_value() && axil_rresp == 2'b00,
            $sformatf("second read returned %h, expected the ID", axil_rdata));
    axil_edge();
    axil_rready = 1'b0;
    axil_busy = 1'b0;
  endtask

  task automatic register_rules();
    int done;
    load_reads_pause();
    axil_write(8'h00, 32'hffff_ffff, 4'hf, 2'b00, done);
    axil_expect(8'h00, id_value());
    axil_expect(8'h24, 32'h0);
    axil_expect(8'h28, 32'h0, 2'b10);
    axil_expect(8'h80, 32'h0, 2'b10);
    axil_expect(8'hfc, 32'h0, 2'b10);
    axil_write(8'h24, 32'h1234_5678, 4'hf, 2'b00, done);
    axil_expect(8'h24, 32'h0);
    axil_write(8'h28, 32'hffff_ffff, 4'hf, 2'b10, done);
    axil_write(8'hc4, 32'hffff_ffff, 4'hf, 2'b10, done);
    for (int i = 0; i < 6; i++)
      axil_expect(reg_addr(i), regs_field(REGS_DEFAULT, i));

    // unlisted bits, byte strobes and the ignored address bits
    axil_write(8'h0c, 32'hffff_ffff, 4'hf, 2'b00, done);
    axil_expect(8'h0c, 32'h0000_3f7f);
    axil_write(8'h10, 32'hffff_ffff, 4'hf, 2'b00, done);
    axil_expect(8'h10, 32'h1fff_1fff);
    axil_write(8'h04, 32'hffff_fff0, 4'hf, 2'b00, done);
    axil_expect(8'h04, 32'h0);
    axil_write(8'h08, 32'h1234_5678, 4'b0010, 2'b00, done);
    axil_expect(8'h08, 32'h0000_56c0);
    axil_write(8'h09, 32'h0000_00aa, 4'b0001, 2'b00, done);
    axil_expect(8'h0b, 32'h0000_56aa);
    axil_write(8'h08, 32'hffff_ffff, 4'b0000, 2'b00, done);
    axil_expect(8'h08, 32'h0000_56aa);
    axil_write(8'h14, 32'hdead_beef, 4'b1010, 2'b00, done);
    axil_expect(8'h14, 32'hde00_be00);
    axil_write(8'h18, 32'h1234_5678, 4'b1000, 2'b00, done);
    axil_expect(8'h18, 32'h1200_0000);
    axil_write(8'h1c, 32'hffff_ffff, 4'hf, 2'b00, done);
    axil_expect(8'h1c, 32'h0);
    axil_write(8'h20, 32'hffff_ffff, 4'hf, 2'b00, done);
    axil_expect(8'h20, 32'h0);
    read_at_write(8'h18, 32'h0bad_cafe, 32'h1200_0000);
    for (int i = 0; i < 6; i++)
      byte_strobes(i);

    // channel rules while a response waits
    write_behind_response(8'h14, 32'h1357_9bdf, 32'h2468_ace0);
    read_behind_response(8'h14, 32'h2468_ace0);

    // back to the defaults before the first command
    for (int i = 0; i < 6; i++)
      axil_write(reg_addr(i), regs_field(REGS_DEFAULT, i), 4'hf, 2'b00, done);
    for (int i = 0; i < 6; i++)
      axil_expect(reg_addr(i), regs_field(REGS_DEFAULT, i));
    sb.regfile = REGS_DEFAULT;
    sb.add_cfg(done + 50, REGS_DEFAULT);
    wait_cycle(done + 50);
    load_reads_on = 1'b1;
  endtask

  // One CTU, started by its first block and followed by its left CTU as late rows, then the other
  // blocks. The left slot is kept only for a left neighbour, so a CTU of one block at cx - 1 with
  // the tag before runs first and returns no rows. Tags step by two from there to the next pair,
  // so that start clears both bitmaps and the left slot holds only the late rows.
  int edge_seq = 1;

  // The figures taken at its start are read back before the next start, as the CTU can be
  // shorter than 48 cycles.
  task automatic edge_left(int cx, int cy);
    int k;
    push_ctu(cx - 1, cy);
    k = sb.nblk + cmd_q.size();
    recon_skip[k] = 1'b1;
    push_cmd(block_cmd(edge_seq & 3, 0, 0, cx - 1, cy));
    edge_seq++;
    wait_results(k + 1);
    while (sb.load_check_pending())
      tick();
  endtask

  task automatic edge_ctu(int cx, int cy, int count, bit with_left);
    int tag;
    int k;
    if (with_left)
      edge_left(cx, cy);
    tag = edge_seq & 3;
    edge_seq += 2;
    push_ctu(cx, cy);
    k = sb.nblk + cmd_q.size();
    push_cmd(block_cmd(tag, 0, 0, cx, cy));
    wait_started(k);
    if (with_left)
      push_ctu_rows((tag + 3) & 3, cx - 1, cy);
    queue_blocks(tag, cx, cy, 1, count - 1);
    wait_results(k + count);
  endtask

  task automatic test_edges();
    regs_t r;
    int k;
    int tag;
    int wf [5];
    logic [63:0] ahead;
    watchdog_cycles = 150000;
    start_run();
    register_rules();
    auto_recon = 1'b1;

    // picture edges, with CTU (2,1) of a 148 by 94 picture and a CTU at ctu_x 0
    r = REGS_DEFAULT;
    r.pic_size = {16'd94, 16'd148};
    set_config(r);
    edge_ctu(2, 1, 5, 1'b1);
    edge_ctu(0, 0, 3, 1'b0);

    // tile columns start at ctu_x 3 and 34
    r = REGS_DEFAULT;
    r.tile0 = 32'h0000_0008;
    r.tile1 = 32'h0000_0004;
    set_config(r);
    edge_ctu(3, 0, 3, 1'b1);
    edge_ctu(4, 0, 3, 1'b1);
    edge_ctu(34, 0, 3, 1'b1);

    // slice start
    slice_default = 1'b1;
    edge_ctu(5, 1, 3, 1'b1);
    slice_default = 1'b0;

    // wavefront limits
    wf = '{-40, -8, 0, 12, 127};
    edge_left(6, 1);
    tag = edge_seq & 3;
    edge_seq += 2;
    push_ctu(6, 1);
    k = sb.nblk + cmd_q.size();
    push_cmd(block_cmd(tag, 0, 0, 6, 1));
    wait_started(k);
    push_ctu_rows((tag + 3) & 3, 5, 1);
    for (int i = 0; i < 5; i++)
      push_cmd(make_cmd(tag, zx(i + 1), zy(i + 1), 6, 1, -4, 0, 32, wf[i], 1'b0));
    wait_results(k + 6);

    // left CTU off, then lambda term off
    r = REGS_DEFAULT;
    r.mode = 32'h0;
    set_config(r);
    edge_ctu(7, 1, 3, 1'b1);
    r.mode = 32'h2;
    set_config(r);
    edge_ctu(8, 1, 3, 1'b1);

    // a window that no lane count divides
    set_config(window_regs(-13, -5, 7, 11));
    edge_ctu(9, 1, 8, 1'b1);

    // a write during a CTU leaves its later blocks on the copy taken at its start
    set_config(REGS_DEFAULT);
    tag = edge_seq & 3;
    edge_seq += 2;
    push_ctu(12, 2);
    k = sb.nblk + cmd_q.size();
    queue_blocks(tag, 12, 2, 0, 4);
    set_config(window_regs(8, 0, 16, 8));
    require(sb.start[k] >= 0 && sb.start[k + 3] < 0, "the write did not land inside the CTU");
    wait_results(k + 4);
    require(sb.blk_cfg[k + 3] == REGS_DEFAULT, "a block after the write took the new window");

    // no valid candidate, since nothing to the right of a block is reconstructed
    edge_ctu(10, 1, 3, 1'b1);
    k = sb.nblk - 3;
    for (int i = 0; i < 3; i++)
      require(sb.expected[k + i] == {5{32'hffff_0000}},
              "block with no valid candidate reports one");

    // largest window, with the cells ahead of the blocks already reconstructed
    set_config(window_regs(-64, -32, 128, 64));
    edge_left(11, 1);
    tag = edge_seq & 3;
    edge_seq += 2;
    push_ctu(11, 1);
    k = sb.nblk + cmd_q.size();
    push_cmd(block_cmd(tag, 0, 0, 11, 1));
    wait_started(k);
    push_ctu_rows((tag + 3) & 3, 10, 1);
    ahead = '0;
    for (int b = 48; b < 64; b++)
      ahead[zy(b) * 8 + zx(b)] = 1'b1;
    ahead[0] = 1'b1;
    push_ctu_rows(tag, 11, 1, ahead);
    push_cmd(block_cmd(tag, 3, 3, 11, 1));
    push_cmd(block_cmd(tag, 4, 4, 11, 1));
    wait_results(k + 3);
    load_cases();
    finish_test();
  endtask

  // TEST: RANDOM LEGAL TRAFFIC
  function automatic regs_t random_regs();
    regs_t r;
    int w;
    int h;
    int x;
    int y;
    do begin
      w = rng_test.chance(10) ? rng_test.range(1, 128) : rng_test.range(1, 64);
      h = rng_test.chance(10) ? rng_test.range(1, 64) : rng_test.range(1, 16);
    end while (((w + lanes - 1) / lanes) * (h + 7) > 500);
    x = rng_test.chance(70) ? rng_test.range(-w - 16, 8 - w) : rng_test.range(-128, 64 - w);
    if (x < -128)
      x = -128;
    y = rng_test.chance(70) ? rng_test.range(-h - 8, 4 - h / 2) : rng_test.range(-64, 64 - h);
    if (y < -64)
      y = -64;
    r = window_regs(x, y, w, h);
    r.mode = rng_test.chance(60) ? 32'h3 : 32'(rng_test.range(0, 3));
    if (rng_test.chance(20))
      r.pic_size = {3'd0, 13'(rng_test.range(64, 1200)), 3'd0, 13'(rng_test.range(64, 2000))};
    if (rng_test.chance(20)) begin
      r.tile0 = rng_test.next() & rng_test.next();
      r.tile1 = rng_test.next() & rng_test.next();
    end
    return r;
  endfunction

  task automatic test_random();
    int tag;
    int cx;
    int cy;
    int count;
    int first;
    bit zorder;
    logic [63:0] data;
    watchdog_cycles = 250000;
    start_run();
    load_gate = 1'b1;
    cmd_gap = rng_test.range(0, 40);
    org_gap = rng_test.range(0, 40);
    rec_gap = rng_test.range(0, 40);
    axil_jitter = rng_test.range(0, 3);
    ready_spells = 1'b1;
    spell_low_min = 1;
    spell_low_max = rng_test.range(2, 200);
    spell_high_min = 1;
    spell_high_max = rng_test.range(2, 100);
    auto_recon = 1'b1;
    recon_max = rng_test.chance(50) ? 20 : 400;
    background_on = 1'b1;
    fork
      status_reads();
    join_none
    tag = 0;
    cx = 1;
    cy = 0;
    for (int n = 0; n < 24; n++) begin
      if (n > 0 && rng_test.chance(30))
        set_config(random_regs());
      tag = (tag + (rng_test.chance(85) ? 1 : rng_test.range(2, 3))) & 3;
      if (rng_test.chance(80))
        cx = (cx + 1) % 64;
      else
        cx = rng_test.range(0, 40);
      if (rng_test.chance(15))
        cy = rng_test.range(0, 16);
      if (rng_test.chance(20))
        push_discarded(rng_test.chance(50) ? rng_test.range(1, 255) : rng_test.range(257, 400));
      push_ctu(cx, cy);
      count = rng_test.range(1, 12);
      zorder = rng_test.chance(70);
      first = rng_test.range(0, 64 - count);
      slice_default = rng_test.chance(10);
      wf_default = rng_test.chance(70) ? 127 : rng_test.range(-60, 70);
      lambda_max = rng_test.chance(30) ? 255 : 64;
      // The tag changes with every CTU, so a reserved bit of the first command can decide its
      // new_ctu bit without a draw that would move the rest of the run.
      for (int b = 0; b < count; b++) begin
        if (zorder)
          data = block_cmd(tag, zx(first + b), zy(first + b), cx, cy);
        else
          data = block_cmd(tag, rng_test.range(0, 7), rng_test.range(0, 7), cx, cy);
        data[53] = b == 0 && data[63];
        push_cmd(data);
      end

      // The first CTU's rows and its left CTU's go back once at the start. The first start
      // clears both slots and keeps no left slot, so the left CTU's rows are dropped.
      if (n == 0) begin
        wait_started(0);
        push_ctu_rows(tag, cx, cy);
        push_ctu_rows((tag + 3) & 3, cx - 1, cy);
      end
      if (rng_test.chance(30))
        push_stale_burst((tag + 2) & 3, rng_test.range(1, 30), 0);
      while (cmd_q.size() > 16)
        tick();
    end

    // one block of a further CTU takes the figures of the last
    cx = (cx + 1) % 64;
    push_ctu(cx, cy);
    push_cmd(block_cmd((tag + 1) & 3, 0, 0, cx, cy));
    wait_idle();
    require(sb.cnt_bit_marks >= 1 && sb.cnt_bit_marks < sb.cnt_ctu_starts,
            $sformatf("new_ctu set on %0d of %0d CTU starts", sb.cnt_bit_marks, sb.cnt_ctu_starts));
    finish_test();
  endtask

  // SEARCH LOAD CASES
  // Part of the edges run, after a core reset. Figures read back after CTUs of one block, with a
  // jump in the tags and with a start right after the last read, then at the largest window with
  // both figures saturated. The cases open with one for the second entry of the command queue.
  localparam int HOLD_ROWS = 65600;

  task automatic load_cases();
    regs_t near_bottom;
    regs_t largest;
    int k;
    int bank;
    int run;
    int session;
    logic [159:0] value;
    watchdog_cycles = cyc + 110000;

    // A core reset first, so that the next command goes into the queue's first entry.
    wait_idle();
    core_reset(8, run);
    while (!sb.running)
      tick();
    session = sb.session;
    load_gate = 1'b1;
    auto_recon = 1'b1;
    background_on = 1'b1;
    fork
      status_reads();
    join_none

    // Command 1 after the reset goes through entry 1 of the queue and is taken from there when
    // command 0 leaves. Its CTU row (ctu_y 2) ends 32 rows into the CTU, at PIC_H 160. Cell
    // (1,2) above the edge holds the block's originals with every pixel off by one, and cell
    // (1,4) below it holds them exactly, so a lost ctu_y bit moves the result to (0,24).
    near_bottom = window_regs(-8, -8, 16, 40);
    near_bottom.pic_size = {16'd160, 16'd1920};
    set_config(near_bottom);
    push_ctu(1, 2);
    push_cmd(make_cmd(0, 0, 0, 1, 2, 0, 0, 0, 127, 1'b0));
    push_cmd(make_cmd(0, 1, 1, 1, 2, 0, 0, 0, 127, 1'b0));
    wait_started(0);
    for (int r = 0; r < 8; r++)
      push_row(0, 1, 16 + r, org_word(1, 2, 1, 8 + r) ^ 64'h0101_0101_0101_0101);
    for (int r = 0; r < 8; r++)
      push_row(0, 1, 32 + r, org_word(1, 2, 1, 8 + r));
    wait_results(2);
    require(sb.session == session && sb.acc[1] < sb.start[0] - 1, "command 1 was not in entry 1 when command 0 left");
    value = sb.expected[1];
    require(value == {{2{16'd32, 8'd8, 8'd0}}, {2{16'd32, 8'd8, 8'd0}}, {16'd64, 8'd8, 8'd0}},
            $sformatf("the block above the picture's bottom edge expects %h, not (0,8) at costs 64 and 32", value));

    // a CTU of one block, one whose tag jumps from 1 to 3, and one that starts in the cycle
    // after the last read of the one before
    push_ctu(2, 2);
    push_ctu(3, 2);
    push_ctu(4, 2);
    push_cmd(block_cmd(1, 0, 0, 2, 2));
    queue_blocks(3, 3, 2, 0, 2);
    queue_blocks(0, 4, 2, 0, 2);
    wait_started(5);
    require(sb.start[5] == sb.last_read[4] + 1,
            $sformatf("CTU start in cycle %0d, the last read before it in cycle %0d", sb.start[5], sb.last_read[4]));
    wait_results(7);

    // Largest window. While block 0 reads, a stale row on a bank that its group needs comes in
    // every cycle, so that its read is held in each of them and held passes 0xFFFF.
    largest = window_regs(-64, -32, 128, 64);
    set_config(largest);
    push_ctu(5, 2);
    k = sb.nblk + cmd_q.size();
    queue_blocks(1, 5, 2, 0, 2);
    wait_started(k);
    while (!(sb.reading && sb.rd_blk == k && sb.rd_index > 0 && sb.rd_reads - sb.rd_index > 8))
      tick();
    bank = 0;
    while (!sb.needed_mask()[bank])
      bank++;
    for (int i = 0; i < HOLD_ROWS; i++)
      push_row(3, bank + 4 * (i & 1), i & 63, {32'(i), ~32'(i)}, 0, 1'b1);
    wait_results(k + 2);

    // a CTU of one block takes the saturated figures
    set_config(near_bottom);
    push_ctu(6, 2);
    k = sb.nblk + cmd_q.size();
    push_cmd(block_cmd(2, 0, 0, 6, 2));
    wait_results(k + 1);
    require(sb.load_busy_last > 65535 && sb.load_held_last > 65535,
            $sformatf("the CTU at the largest window gave busy %0d held %0d, not both over 65535",
                      sb.load_busy_last, sb.load_held_last));
    require(sb.load_seen_at(sb.start[3]) && sb.load_seen_at(sb.start[5]) && sb.load_seen_at(sb.start[7])
            && sb.load_seen_at(sb.start[k]),
            "figures of a directed CTU not read back");
    $display("NOTE test load: one-block CTU busy %0d, CTU at the largest window busy %0d held %0d before saturation",
             sb.last_read[2] - sb.start[2] + 1, sb.load_busy_last, sb.load_held_last);
  endtask

  // MAIN
  initial begin
    int value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    log_on = $value$plusargs("log=%d", value) && value != 0;
    sb = new();
    sb.log_on = log_on;
    rng_test = new(64'(seed) * 64'd1000003 + 64'd1);
    rng_drive = new(64'(seed) * 64'd1000003 + 64'd2);
    rng_ready = new(64'(seed) * 64'd1000003 + 64'd3);
    rng_recon = new(64'(seed) * 64'd1000003 + 64'd4);
    rng_axil = new(64'(seed) * 64'd1000003 + 64'd5);
    rng_load = new(64'(seed) * 64'd1000003 + 64'd6);
    pic_seed = seed * 7 + 3;
    fork
      load_reader();
    join_none
    case (test_name)
      "workload":     test_workload();
      "r1":           test_r1();
      "serial":       test_serial();
      "backpressure": test_backpressure();
      "late_org":     test_late_org();
      "core_reset":   test_core_reset();
      "axil_reset":   test_axil_reset();
      "both_resets":  test_both_resets();
      "tags":         test_tags();
      "edges":        test_edges();
      "random":       test_random();
      default:        bench_fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
