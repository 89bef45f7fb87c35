// Reset synchronizer giving an active-high synchronous reset.
module ibc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst,
  output logic run              // out of reset, for the port handshakes only
);

  logic released;
  logic scan_off;

  ibc_sync u_sync (
    .clk(clk),
    .d  (rst_n_async),
    .q  (released)
  );

  // In scan mode the port drives the reset directly.
  assign rst = scan_mode ? ~rst_n_async : ~released;

  // PORT ENABLE
  // The same selection again, in a cell of its own: synthesis would otherwise merge it with
  // the reset, and the readies would hang at the leaves of the reset's buffer tree.
  assign scan_off = ~scan_mode;

  AO22x1_ASAP7_75t_R u_run (
    .A1(released),
    .A2(scan_off),
    .B1(rst_n_async),
    .B2(scan_mode),
    .Y (run)
  );

endmodule
