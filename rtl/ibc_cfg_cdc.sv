// Register copy into the core domain and status counts back, over a four-phase handshake.
module ibc_cfg_cdc
  import ibc_pkg::*;
(
  input  logic    clk,
  input  logic    rst,
  input  logic    axil_clk,
  input  logic    axil_rst,
  input  logic    scan_en,
  input  cfg_t    regs,
  output status_t status_axil,
  input  status_t status_core,
  output cfg_t    shadow,
  output logic    shadow_valid
);

  logic    req;
  logic    ack;
  logic    req_sync;
  logic    ack_sync;
  logic    req_raise;
  logic    shadow_load;
  logic    hold_load;
  cfg_t    hold;
  status_t status_hold;
  logic    status_hold_clk;
  logic    shadow_clk;
  logic    hold_clk;
  logic    status_axil_clk;

  // CORE HALF
  assign req_raise = ~req & ~ack_sync & ~rst;
  assign shadow_load = req & ack_sync & ~rst;

  ibc_sync u_ack_sync (
    .clk(clk),
    .d  (ack),
    .q  (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      shadow_valid <= 1'b0;
    end else begin
      req <= req_raise | (req & ~ack_sync);
      shadow_valid <= shadow_valid | shadow_load;
    end
  end

  ibc_clock_gate u_status_hold_gate (
    .clk    (clk),
    .en     (req_raise),
    .test_en(scan_en),
    .gclk   (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold <= status_core;
  end

  ibc_clock_gate u_shadow_gate (
    .clk    (clk),
    .en     (shadow_load),
    .test_en(scan_en),
    .gclk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= hold;
  end

  // AXI4-LITE HALF
  assign hold_load = req_sync & ~ack & ~axil_rst;

  ibc_sync u_req_sync (
    .clk(axil_clk),
    .d  (req),
    .q  (req_sync)
  );

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  // The hold register has no reset, so neither reset can leave a partial copy in it.
  ibc_clock_gate u_hold_gate (
    .clk    (axil_clk),
    .en     (hold_load),
    .test_en(scan_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= regs;
  end

  ibc_clock_gate u_status_axil_gate (
    .clk    (axil_clk),
    .en     (hold_load | axil_rst),
    .test_en(scan_en),
    .gclk   (status_axil_clk)
  );

  always_ff @(posedge status_axil_clk) begin
    if (axil_rst) begin
      status_axil <= '0;
    end else begin
      status_axil <= status_hold;
    end
  end

endmodule
