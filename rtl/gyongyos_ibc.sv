// Intra block copy search array with eight SRAM banks and an AXI4-Lite register file.
module gyongyos_ibc
  import ibc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] org_tdata,
  input  logic         org_tvalid,
  input  logic         org_tlast,
  output logic         org_tready,

  input  logic [63:0]  rec_data,
  input  logic [10:0]  rec_addr,
  input  logic         rec_valid,
  output logic         rec_ready,

  input  logic [63:0]  cmd_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,

  output logic [159:0] res_data,
  output logic         res_valid,
  input  logic         res_ready,

  input  logic         axil_clk,
  input  logic         axil_rst_n,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [7:0]   axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // RESETS
  logic rst;
  logic run;
  logic axil_rst;
  logic axil_run;

  ibc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_async(rst_n),
    .scan_mode  (scan_mode),
    .rst        (rst),
    .run        (run)
  );

  ibc_reset_sync u_axil_reset (
    .clk        (axil_clk),
    .rst_n_async(axil_rst_n),
    .scan_mode  (scan_mode),
    .rst        (axil_rst),
    .run        (axil_run)
  );

  // REGISTERS AND CONFIGURATION COPY
  cfg_t    regs;
  cfg_t    shadow;
  logic    shadow_valid;
  status_t status_axil;
  status_t status_core;
  counts_t counts;
  load_t   load;

  ibc_axil_regs #(
    .LANES(LANES)
  ) u_axil_regs (
    .axil_clk    (axil_clk),
    .axil_rst    (axil_rst),
    .axil_run    (axil_run),
    .axil_awaddr (axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_bresp  (axil_bresp),
    .axil_bvalid (axil_bvalid),
    .axil_bready (axil_bready),
    .axil_araddr (axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp),
    .axil_rvalid (axil_rvalid),
    .axil_rready (axil_rready),
    .scan_en     (scan_en),
    .regs        (regs),
    .status      (status_axil)
  );

  ibc_cfg_cdc u_cfg_cdc (
    .clk         (clk),
    .rst         (rst),
    .axil_clk    (axil_clk),
    .axil_rst    (axil_rst),
    .scan_en     (scan_en),
    .regs        (regs),
    .status_axil (status_axil),
    .status_core (status_core),
    .shadow      (shadow),
    .shadow_valid(shadow_valid)
  );

  // ORIGINAL BANKS
  logic [1:0]       buf_full;
  logic [1:0]       release_buf;
  logic             org_rd_en;
  logic             org_rd_buf;
  logic             org_rd_par;
  logic [7:0]       org_rd_addr;
  logic [63:0]      org_rd_data;
  logic [3:0]       org_ce;
  logic [3:0]       org_we;
  logic [3:0][7:0]  org_addr;
  logic [3:0][63:0] org_wdata;
  logic [3:0][63:0] org_rdata;
  logic             ctu_discard;

  ibc_org_in u_org_in (
    .clk        (clk),
    .rst        (rst),
    .run        (run),
    .scan_en    (scan_en),
    .org_tdata  (org_tdata),
    .org_tvalid (org_tvalid),
    .org_tlast  (org_tlast),
    .org_tready (org_tready),
    .buf_full   (buf_full),
    .release_buf(release_buf),
    .rd_en      (org_rd_en),
    .rd_buf     (org_rd_buf),
    .rd_par     (org_rd_par),
    .rd_addr    (org_rd_addr),
    .rd_data    (org_rd_data),
    .bank_ce    (org_ce),
    .bank_we    (org_we),
    .bank_addr  (org_addr),
    .bank_wdata (org_wdata),
    .bank_rdata (org_rdata),
    .ctu_discard(ctu_discard)
  );

  ibc_sram_256x64 u_org_bank0 (
    .clk  (clk),
    .ce   (org_ce[0]),
    .we   (org_we[0]),
    .addr (org_addr[0]),
    .wdata(org_wdata[0]),
    .rdata(org_rdata[0])
  );

  ibc_sram_256x64 u_org_bank1 (
    .clk  (clk),
    .ce   (org_ce[1]),
    .we   (org_we[1]),
    .addr (org_addr[1]),
    .wdata(org_wdata[1]),
    .rdata(org_rdata[1])
  );

  ibc_sram_256x64 u_org_bank2 (
    .clk  (clk),
    .ce   (org_ce[2]),
    .we   (org_we[2]),
    .addr (org_addr[2]),
    .wdata(org_wdata[2]),
    .rdata(org_rdata[2])
  );

  ibc_sram_256x64 u_org_bank3 (
    .clk  (clk),
    .ce   (org_ce[3]),
    .we   (org_we[3]),
    .addr (org_addr[3]),
    .wdata(org_wdata[3]),
    .rdata(org_rdata[3])
  );

  // RECONSTRUCTION BANKS
  logic             ctu_valid;
  logic [1:0]       cur_tag;
  logic             left_valid;
  logic             pend_valid;
  logic [1:0]       pend_bank;
  logic [3:0]       rec_rd_en;
  logic [3:0][7:0]  rec_rd_addr;
  logic [3:0]       rec_ce;
  logic [3:0]       rec_we;
  logic [3:0][7:0]  rec_bank_addr;
  logic [3:0][63:0] rec_wdata;
  logic [3:0][63:0] rec_rdata;
  logic             set_due;
  logic             set_valid;
  logic             top_due;
  logic             top_valid;
  logic             set_slot;
  logic [5:0]       set_cell;
  logic             row_dropped;
  logic             clear_due;
  logic [1:0]       clear;
  logic [1:0][63:0] bitmap;

  ibc_rec_in u_rec_in (
    .clk        (clk),
    .rst        (rst),
    .run        (run),
    .rec_data   (rec_data),
    .rec_addr   (rec_addr),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .pend_valid (pend_valid),
    .pend_bank  (pend_bank),
    .ctu_valid  (ctu_valid),
    .cur_tag    (cur_tag),
    .left_valid (left_valid),
    .rd_en      (rec_rd_en),
    .rd_addr    (rec_rd_addr),
    .bank_ce    (rec_ce),
    .bank_we    (rec_we),
    .bank_addr  (rec_bank_addr),
    .bank_wdata (rec_wdata),
    .set_due    (set_due),
    .set_valid  (set_valid),
    .top_due    (top_due),
    .top_valid  (top_valid),
    .set_slot   (set_slot),
    .set_cell   (set_cell),
    .row_dropped(row_dropped)
  );

  ibc_sram_256x64 u_rec_bank0 (
    .clk  (clk),
    .ce   (rec_ce[0]),
    .we   (rec_we[0]),
    .addr (rec_bank_addr[0]),
    .wdata(rec_wdata[0]),
    .rdata(rec_rdata[0])
  );

  ibc_sram_256x64 u_rec_bank1 (
    .clk  (clk),
    .ce   (rec_ce[1]),
    .we   (rec_we[1]),
    .addr (rec_bank_addr[1]),
    .wdata(rec_wdata[1]),
    .rdata(rec_rdata[1])
  );

  ibc_sram_256x64 u_rec_bank2 (
    .clk  (clk),
    .ce   (rec_ce[2]),
    .we   (rec_we[2]),
    .addr (rec_bank_addr[2]),
    .wdata(rec_wdata[2]),
    .rdata(rec_rdata[2])
  );

  ibc_sram_256x64 u_rec_bank3 (
    .clk  (clk),
    .ce   (rec_ce[3]),
    .we   (rec_we[3]),
    .addr (rec_bank_addr[3]),
    .wdata(rec_wdata[3]),
    .rdata(rec_rdata[3])
  );

  ibc_bitmap u_bitmap (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .set_due  (set_due),
    .set_valid(set_valid),
    .top_due  (top_due),
    .top_valid(top_valid),
    .set_slot (set_slot),
    .set_cell (set_cell),
    .clear_due(clear_due),
    .clear    (clear),
    .bitmap   (bitmap)
  );

  // COMMANDS AND NEXT BLOCK
  logic             head_valid;
  cmd_t             head;
  logic             pop;
  logic             new_ctu;
  logic             nb_ready;
  logic [7:0][63:0] next_rows;

  ibc_cmd u_cmd (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .scan_en     (scan_en),
    .shadow_valid(shadow_valid),
    .cmd_data    (cmd_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .head_valid  (head_valid),
    .head        (head),
    .pop         (pop)
  );

  ibc_cur_load u_cur_load (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_bx    (head.bx),
    .head_by    (head.by),
    .new_ctu    (new_ctu),
    .ctu_valid  (ctu_valid),
    .pop        (pop),
    .buf_full   (buf_full),
    .release_buf(release_buf),
    .rd_en      (org_rd_en),
    .rd_buf     (org_rd_buf),
    .rd_par     (org_rd_par),
    .rd_addr    (org_rd_addr),
    .rd_data    (org_rd_data),
    .nb_ready   (nb_ready),
    .next_rows  (next_rows)
  );

  // SEARCH SEQUENCE
  logic                        cur_load;
  logic                        rd_fire;
  logic [6:0]                  rd_col;
  logic                        ref_load;
  logic                        step;
  logic                        accum;
  logic                        cand_take;
  logic [LANES-1:0]            cand_valid;
  logic [LANES-1:0][9:0]       cand_rate;
  logic [7:0]                  cand_dx;
  logic [7:0]                  cand_dy;
  logic                        cand_first;
  logic                        cand_last;
  logic                        res_pop;
  logic                        ctu_start;
  logic                        reading;

  ibc_seq #(
    .LANES(LANES)
  ) u_seq (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .head_valid(head_valid),
    .head      (head),
    .pop       (pop),
    .new_ctu   (new_ctu),
    .ctu_start (ctu_start),
    .active    (reading),
    .nb_ready  (nb_ready),
    .cur_load  (cur_load),
    .shadow    (shadow),
    .ctu_valid (ctu_valid),
    .cur_tag   (cur_tag),
    .left_valid(left_valid),
    .clear     (clear),
    .bitmap    (bitmap),
    .pend_valid(pend_valid),
    .pend_bank (pend_bank),
    .rd_en     (rec_rd_en),
    .rd_addr   (rec_rd_addr),
    .rd_fire   (rd_fire),
    .rd_col    (rd_col),
    .ref_load  (ref_load),
    .step      (step),
    .accum     (accum),
    .cand_take (cand_take),
    .cand_valid(cand_valid),
    .cand_rate (cand_rate),
    .cand_dx   (cand_dx),
    .cand_dy   (cand_dy),
    .cand_first(cand_first),
    .cand_last (cand_last),
    .res_pop   (res_pop)
  );

  // Only a head that starts a new CTU can clear a bitmap, so this forecasts every clear.
  assign clear_due = head_valid && new_ctu;

  // SAD ARRAY
  logic [LANES-1:0][63:0]       ref_rows;
  logic [LANES-1:0][3:0][11:0]  quad;

  ibc_ref_align #(
    .LANES(LANES)
  ) u_ref_align (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_fire   (rd_fire),
    .rd_col    (rd_col[4:0]),
    .ref_load  (ref_load),
    .bank_rdata(rec_rdata),
    .ref_rows  (ref_rows)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ibc_sad_lane u_lane (
      .clk      (clk),
      .scan_en  (scan_en),
      .step     (step),
      .accum    (accum),
      .cur_load (cur_load),
      .next_rows(next_rows),
      .ref_row  (ref_rows[l]),
      .sad_tl   (quad[l][0]),
      .sad_tr   (quad[l][1]),
      .sad_bl   (quad[l][2]),
      .sad_br   (quad[l][3])
    );
  end

  // COST, SELECTION AND RESULT
  logic                        cost_valid;
  logic [LANES-1:0][4:0][15:0] cost;
  logic [7:0]                  cost_dx;
  logic [7:0]                  cost_dy;
  logic                        cost_first;
  logic                        cost_last;
  logic                        best_done;
  logic [4:0][31:0]            best;

  ibc_cost #(
    .LANES(LANES)
  ) u_cost (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .cand_take (cand_take),
    .cand_valid(cand_valid),
    .cand_rate (cand_rate),
    .cand_dx   (cand_dx),
    .cand_dy   (cand_dy),
    .cand_first(cand_first),
    .cand_last (cand_last),
    .quad      (quad),
    .cost_valid(cost_valid),
    .cost      (cost),
    .cost_dx   (cost_dx),
    .cost_dy   (cost_dy),
    .cost_first(cost_first),
    .cost_last (cost_last)
  );

  ibc_select #(
    .LANES(LANES)
  ) u_select (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .cost_valid(cost_valid),
    .cost      (cost),
    .cost_dx   (cost_dx),
    .cost_dy   (cost_dy),
    .cost_first(cost_first),
    .cost_last (cost_last),
    .best_done (best_done),
    .best      (best)
  );

  ibc_result u_result (
    .clk        (clk),
    .rst        (rst),
    .run        (run),
    .scan_en    (scan_en),
    .best_done  (best_done),
    .best       (best),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_pop    (res_pop),
    .row_dropped(row_dropped),
    .ctu_discard(ctu_discard),
    .status     (counts)
  );

  // SEARCH LOAD
  ibc_load_count u_load_count (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .reading  (reading),
    .rd_fire  (rd_fire),
    .ctu_start(ctu_start),
    .load     (load)
  );

  assign status_core = {load, counts};

endmodule
