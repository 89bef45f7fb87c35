// Stand-in top whose org_tready comes from a flop that no reset reaches.
module gyongyos_ibc (
  input clk, input rst_n,
  input [127:0] org_tdata, input org_tvalid, input org_tlast, output org_tready,
  input [63:0] rec_data, input [10:0] rec_addr, input rec_valid, output rec_ready,
  input [63:0] cmd_data, input cmd_valid, output cmd_ready,
  output [159:0] res_data, output res_valid, input res_ready,
  input axil_clk, input axil_rst_n,
  input [7:0] axil_awaddr, input axil_awvalid, output axil_awready,
  input [31:0] axil_wdata, input [3:0] axil_wstrb, input axil_wvalid, output axil_wready,
  output [1:0] axil_bresp, output axil_bvalid, input axil_bready,
  input [7:0] axil_araddr, input axil_arvalid, output axil_arready,
  output [31:0] axil_rdata, output [1:0] axil_rresp, output axil_rvalid, input axil_rready,
  input scan_en, input scan_mode, input [7:0] scan_in, output [7:0] scan_out
);
  reg ready_q;
  always @(posedge clk) ready_q <= ready_q | org_tvalid;
  assign org_tready = ready_q;
  assign rec_ready = 1'b0;
  assign cmd_ready = 1'b0;
  assign res_data = 160'd0;
  assign res_valid = 1'b0;
  assign axil_awready = 1'b0;
  assign axil_wready = 1'b0;
  assign axil_bresp = 2'b00;
  assign axil_bvalid = 1'b0;
  assign axil_arready = 1'b0;
  assign axil_rdata = 32'd0;
  assign axil_rresp = 2'b00;
  assign axil_rvalid = 1'b0;
  assign scan_out = 8'd0;
endmodule
