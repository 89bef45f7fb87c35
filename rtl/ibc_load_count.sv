// Reference read cycles of the current CTU and the figures of the last completed one.
module ibc_load_count
  import ibc_pkg::*;
(
  input  logic  clk,
  input  logic  rst,
  input  logic  scan_en,
  input  logic  reading,      // a block's reads are in progress
  input  logic  rd_fire,      // the read of this cycle is presented
  input  logic  ctu_start,    // a new CTU's first block starts
  output load_t load
);

  logic [15:0] busy;
  logic [15:0] held;
  logic [15:0] busy_next;
  logic [15:0] held_next;
  logic        count_clk;
  logic        load_clk;

  // RUNNING COUNTS
  // Each count stops at 0xFFFF.
  assign busy_next = busy + 16'(reading && busy != 16'hFFFF);
  assign held_next = held + 16'(reading && !rd_fire && held != 16'hFFFF);

  ibc_clock_gate u_count_gate (
    .clk    (clk),
    .en     (rst || reading || ctu_start),
    .test_en(scan_en),
    .gclk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || ctu_start) begin
      busy <= 16'd0;
      held <= 16'd0;
    end else begin
      busy <= busy_next;
      held <= held_next;
    end
  end

  // LAST COMPLETED CTU
  // A CTU can start in the cycle of the previous block's last read, and that cycle still
  // counts for the CTU that ends, so the figures take the counts' next values.
  ibc_clock_gate u_load_gate (
    .clk    (clk),
    .en     (rst || ctu_start),
    .test_en(scan_en),
    .gclk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (rst) begin
      load <= '0;
    end else begin
      load.busy <= busy_next;
      load.held <= held_next;
    end
  end

endmodule
