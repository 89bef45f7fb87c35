// Result queue of two entries and the core's status counts.
module ibc_result
  import ibc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // best of a finished block
  input  logic         best_done,    // push the best of a finished block
  input  logic [159:0] best,

  // result port
  output logic [159:0] res_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_pop,      // a result left in the previous cycle

  // status
  input  logic         row_dropped,
  input  logic         ctu_discard,
  output counts_t      status
);

  logic         offer;          // head register holds a result
  logic         tail_valid;
  logic [159:0] tail;
  logic         leave;
  logic         head_load;
  logic         tail_load;
  logic         head_clk;
  logic         tail_clk;

  // RESULT QUEUE
  // The offer is withdrawn in the first cycle in reset, as the readies are.
  assign res_valid = offer & ~rst;
  assign leave = res_valid && res_ready;
  assign head_load = (best_done && (!offer || (leave && !tail_valid))) || (leave && tail_valid);
  assign tail_load = best_done && offer && (tail_valid == leave);

  always_ff @(posedge clk) begin
    if (rst) begin
      offer <= 1'b0;
      tail_valid <= 1'b0;
      res_pop <= 1'b0;
    end else begin
      offer <= best_done || tail_valid || (offer && !leave);
      tail_valid <= tail_load || (tail_valid && !leave);
      res_pop <= leave;
    end
  end

  ibc_clock_gate u_head_gate (
    .clk    (clk),
    .en     (head_load),
    .test_en(scan_en),
    .gclk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    res_data <= tail_valid ? tail : best;
  end

  ibc_clock_gate u_tail_gate (
    .clk    (clk),
    .en     (tail_load),
    .test_en(scan_en),
    .gclk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= best;
  end

  // STATUS COUNTS
  // The counts change only in reset or on one of their events, and their clock gate is open
  // in those cycles alone (power, record "Power recovery").
  logic status_clk;

  ibc_clock_gate u_status_gate (
    .clk    (clk),
    .en     (rst || res_pop || row_dropped || ctu_discard),
    .test_en(scan_en),
    .gclk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status.blocks_done <= status.blocks_done + 16'(res_pop);
      status.rows_dropped <= status.rows_dropped + 16'(row_dropped);
      status.ctus_discarded <= status.ctus_discarded + 16'(ctu_discard);
    end
  end

endmodule
