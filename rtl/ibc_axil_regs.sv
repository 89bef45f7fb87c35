// AXI4-Lite slave and register file of the search configuration.
module ibc_axil_regs
  import ibc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        axil_clk,
  input  logic        axil_rst,
  input  logic        axil_run,       // out of reset, for the handshakes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  axil_awaddr,    // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  axil_araddr,    // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  input  logic        scan_en,
  output cfg_t        regs,
  input  status_t     status
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // REGISTER MAP (word addresses)
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_MODE = 6'h01;
  localparam logic [5:0] ADDR_WIN_POS = 6'h02;
  localparam logic [5:0] ADDR_WIN_SIZE = 6'h03;
  localparam logic [5:0] ADDR_PIC_SIZE = 6'h04;
  localparam logic [5:0] ADDR_TILE_COL0 = 6'h05;
  localparam logic [5:0] ADDR_TILE_COL1 = 6'h06;
  localparam logic [5:0] ADDR_STAT_BLOCKS = 6'h07;
  localparam logic [5:0] ADDR_STAT_DROPS = 6'h08;
  localparam logic [5:0] ADDR_STAT_LOAD = 6'h09;

  localparam logic [31:0] ID_VALUE = {16'h1BC0, 8'h02, 8'(LANES)};

  function automatic logic mapped(input logic [5:0] index);
    mapped = index <= ADDR_STAT_LOAD;
  endfunction

  logic        aw_held;
  logic        b_pending;
  logic        r_pending;
  logic [5:0]  aw_index;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_take;
  logic        w_take;
  logic        write_go;
  logic        ar_take;
  logic        w_clk;
  logic        regs_clk;
  logic        r_clk;

  // REGISTER WORDS
  logic [31:0] mode_word;
  logic [31:0] win_pos_word;
  logic [31:0] win_size_word;
  logic [31:0] pic_size_word;
  logic [31:0] stat_blocks_word;
  logic [31:0] stat_drops_word;
  logic [31:0] stat_load_word;

  assign mode_word = {30'd0, regs.left_en, regs.rate_en};
  assign win_pos_word = {16'd0, regs.win_y, regs.win_x};
  assign win_size_word = {18'd0, regs.win_h_m1, 1'b0, regs.win_w_m1};
  assign pic_size_word = {3'd0, regs.pic_h, 3'd0, regs.pic_w};
  assign stat_blocks_word = {16'd0, status.blocks_done};
  assign stat_drops_word = {status.ctus_discarded, status.rows_dropped};
  assign stat_load_word = {status.load.held, status.load.busy};

  // WRITE CHANNELS
  assign axil_awready = ~aw_held & axil_run;
  assign axil_wready = ~w_held & axil_run;
  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign write_go = aw_held & w_held & ~b_pending;
  assign axil_bvalid = b_pending & axil_run;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_pending <= 1'b0;
    end else begin
      aw_held <= aw_take | (aw_held & ~write_go);
      w_held <= w_take | (w_held & ~write_go);
      b_pending <= write_go | (b_pending & ~axil_bready);
    end
  end

  always_ff @(posedge axil_clk) begin
    if (aw_take) begin
      aw_index <= axil_awaddr[7:2];
    end
    if (write_go) begin
      axil_bresp <= mapped(aw_index) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  ibc_clock_gate u_w_gate (
    .clk    (axil_clk),
    .en     (w_take),
    .test_en(scan_en),
    .gclk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= axil_wdata;
    w_strb <= axil_wstrb;
  end

  // REGISTER FILE
  // The gate also opens in reset so that the defaults are loaded.
  ibc_clock_gate u_regs_gate (
    .clk    (axil_clk),
    .en     (write_go | axil_rst),
    .test_en(scan_en),
    .gclk   (regs_clk)
  );

  always_ff @(posedge regs_clk) begin
    if (axil_rst) begin
      regs <= CFG_DEFAULT;
    end else begin
      case (aw_index)
        ADDR_MODE: begin
          if (w_strb[0]) begin
            regs.rate_en <= w_data[0];
            regs.left_en <= w_data[1];
          end
        end
        ADDR_WIN_POS: begin
          if (w_strb[0]) regs.win_x <= w_data[7:0];
          if (w_strb[1]) regs.win_y <= w_data[15:8];
        end
        ADDR_WIN_SIZE: begin
          if (w_strb[0]) regs.win_w_m1 <= w_data[6:0];
          if (w_strb[1]) regs.win_h_m1 <= w_data[13:8];
        end
        ADDR_PIC_SIZE: begin
          if (w_strb[0]) regs.pic_w[7:0] <= w_data[7:0];
          if (w_strb[1]) regs.pic_w[12:8] <= w_data[12:8];
          if (w_strb[2]) regs.pic_h[7:0] <= w_data[23:16];
          if (w_strb[3]) regs.pic_h[12:8] <= w_data[28:24];
        end
        ADDR_TILE_COL0: begin
          for (int i = 0; i < 4; i++) begin
            if (w_strb[i]) regs.tile_col[8*i +: 8] <= w_data[8*i +: 8];
          end
        end
        ADDR_TILE_COL1: begin
          for (int i = 0; i < 4; i++) begin
            if (w_strb[i]) regs.tile_col[32 + 8*i +: 8] <= w_data[8*i +: 8];
          end
        end
        default: ;
      endcase
    end
  end

  // READ CHANNEL
  logic [31:0] read_word;

  assign axil_arready = ~r_pending & axil_run;
  assign axil_rvalid = r_pending & axil_run;
  assign ar_take = axil_arvalid & axil_arready;

  always_comb begin
    case (axil_araddr[7:2])
      ADDR_ID: read_word = ID_VALUE;
      ADDR_MODE: read_word = mode_word;
      ADDR_WIN_POS: read_word = win_pos_word;
      ADDR_WIN_SIZE: read_word = win_size_word;
      ADDR_PIC_SIZE: read_word = pic_size_word;
      ADDR_TILE_COL0: read_word = regs.tile_col[31:0];
      ADDR_TILE_COL1: read_word = regs.tile_col[63:32];
      ADDR_STAT_BLOCKS: read_word = stat_blocks_word;
      ADDR_STAT_DROPS: read_word = stat_drops_word;
      ADDR_STAT_LOAD: read_word = stat_load_word;
      default: read_word = 32'd0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      r_pending <= 1'b0;
    end else begin
      r_pending <= ar_take | (r_pending & ~axil_rready);
    end
  end

  ibc_clock_gate u_r_gate (
    .clk    (axil_clk),
    .en     (ar_take),
    .test_en(scan_en),
    .gclk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    axil_rdata <= read_word;
    axil_rresp <= mapped(axil_araddr[7:2]) ? RESP_OKAY : RESP_SLVERR;
  end

endmodule
