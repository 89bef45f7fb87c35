`timescale 1ns/1ps
// Four-state reset check: no control output of either domain is unknown once its reset has acted.
module xcheck_tb;

  reg clk = 0;
  reg axil_clk = 0;
  reg rst_n = 0;
  reg axil_rst_n = 0;
  reg [127:0] org_tdata = 0;
  reg org_tvalid = 0;
  reg org_tlast = 0;
  reg [63:0] rec_data = 0;
  reg [10:0] rec_addr = 0;
  reg rec_valid = 0;
  reg [63:0] cmd_data = 0;
  reg cmd_valid = 0;
  reg res_ready = 0;
  reg [7:0] axil_awaddr = 0;
  reg axil_awvalid = 0;
  reg [31:0] axil_wdata = 0;
  reg [3:0] axil_wstrb = 0;
  reg axil_wvalid = 0;
  reg axil_bready = 0;
  reg [7:0] axil_araddr = 0;
  reg axil_arvalid = 0;
  reg axil_rready = 0;
  reg scan_en = 0;
  reg scan_mode = 0;
  reg [7:0] scan_in = 0;

  wire org_tready;
  wire rec_ready;
  wire cmd_ready;
  wire [159:0] res_data;
  wire res_valid;
  wire axil_awready;
  wire axil_wready;
  wire [1:0] axil_bresp;
  wire axil_bvalid;
  wire axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire axil_rvalid;
  wire [7:0] scan_out;

  gyongyos_ibc dut (
    .clk(clk), .rst_n(rst_n),
    .org_tdata(org_tdata), .org_tvalid(org_tvalid), .org_tlast(org_tlast), .org_tready(org_tready),
    .rec_data(rec_data), .rec_addr(rec_addr), .rec_valid(rec_valid), .rec_ready(rec_ready),
    .cmd_data(cmd_data), .cmd_valid(cmd_valid), .cmd_ready(cmd_ready),
    .res_data(res_data), .res_valid(res_valid), .res_ready(res_ready),
    .axil_clk(axil_clk), .axil_rst_n(axil_rst_n),
    .axil_awaddr(axil_awaddr), .axil_awvalid(axil_awvalid), .axil_awready(axil_awready),
    .axil_wdata(axil_wdata), .axil_wstrb(axil_wstrb), .axil_wvalid(axil_wvalid), .axil_wready(axil_wready),
    .axil_bresp(axil_bresp), .axil_bvalid(axil_bvalid), .axil_bready(axil_bready),
    .axil_araddr(axil_araddr), .axil_arvalid(axil_arvalid), .axil_arready(axil_arready),
    .axil_rdata(axil_rdata), .axil_rresp(axil_rresp), .axil_rvalid(axil_rvalid), .axil_rready(axil_rready),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #0.4705 clk = ~clk;
  always #0.9415 axil_clk = ~axil_clk;

  // CONTROL OUTPUTS
  wire [4:0] core_controls = {org_tready, rec_ready, cmd_ready, res_valid, 1'b0};
  wire [4:0] axil_handshakes = {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid};
  // A response code is judged only while its valid is high.
  wire [1:0] bresp_judged = axil_bvalid === 1'b1 ? axil_bresp : 2'b00;
  wire [1:0] rresp_judged = axil_rvalid === 1'b1 ? axil_rresp : 2'b00;
  wire [8:0] axil_controls = {axil_handshakes, bresp_judged, rresp_judged};

  integer unknown = 0;
  integer core_checked = 0;
  integer axil_checked = 0;
  reg core_judged = 0;
  reg axil_judged = 0;

  always @(posedge clk) begin
    if (core_judged) begin
      core_checked = core_checked + 1;
      if (^core_controls === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 10)
          $display("XCHECK unknown core control at %0t: org_tready=%b rec_ready=%b cmd_ready=%b res_valid=%b",
                   $time, org_tready, rec_ready, cmd_ready, res_valid);
      end
    end
  end

  always @(posedge axil_clk) begin
    if (axil_judged) begin
      axil_checked = axil_checked + 1;
      if (^axil_controls === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 10)
          $display("XCHECK unknown AXI4-Lite control at %0t: %b", $time, axil_controls);
      end
    end
  end

  // STIMULUS
  initial begin
    repeat (3) @(posedge axil_clk);
    axil_judged = 1;
    repeat (10) @(posedge clk);
    core_judged = 1;
    repeat (10) @(posedge axil_clk);
    axil_rst_n = 1;
    rst_n = 1;
    repeat (40) @(posedge clk);
    @(negedge axil_clk);
    axil_araddr = 8'h00;
    axil_arvalid = 1;
    axil_rready = 1;
    axil_bready = 1;
    res_ready = 1;
    repeat (4) @(negedge axil_clk);
    axil_arvalid = 0;
    repeat (200) @(posedge clk);
    $display("XCHECK checked %0d core and %0d AXI4-Lite cycles, %0d unknown", core_checked, axil_checked, unknown);
    if (unknown == 0 && core_checked > 200 && axil_checked > 100)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
