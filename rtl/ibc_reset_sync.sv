// Reset synchronizer giving an active-high synchronous reset.
module ibc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  logic released;

  ibc_sync u_sync (
    .clk(clk),
    .d  (rst_n_async),
    .q  (released)
  );

  // In scan mode the port drives the reset directly.
  assign rst = scan_mode ? ~rst_n_async : ~released;

endmodule
