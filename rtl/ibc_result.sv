// Result queue of two entries and the core's status counts.
module ibc_result
  import ibc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         run,          // out of reset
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

  localparam int COPIES = 4;         // read pointer copies, each selecting 40 bits of the port

  logic [1:0][159:0] entry;
  logic              write_ptr;
  logic [COPIES-1:0] read_ptr;
  logic              offer;          // the entry under the read pointer holds a result
  logic              tail_valid;     // both entries hold a result
  logic              leave;
  logic [1:0]        entry_clk;

  // RESULT QUEUE
  // The offer is withdrawn in the first cycle in reset, as the readies are. Inside, a leave in
  // that cycle is harmless, as every register that takes it clears.
  assign res_valid = offer & run;
  assign leave = offer & res_ready;

  // res_ready arrives late, so it only moves the read pointer and the two flags and never
  // reaches a clock gate. At most two blocks have their result in flight or queued, so a push
  // always finds the entry under the write pointer free.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      offer <= 1'b0;
      tail_valid <= 1'b0;
      res_pop <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ best_done;
      offer <= best_done || tail_valid || (offer && !res_ready);
      tail_valid <= res_ready ? best_done && tail_valid : tail_valid || (best_done && offer);
      res_pop <= leave;
    end
  end

  // READ POINTER AND PORT MUX
  // The port word is the entry under the read pointer. The pointer moves only on a leave, so
  // its gate opens while a result is offered. Each copy has a gate of its own, which keeps
  // synthesis from merging the copies, and selects a quarter of the word, so that no select
  // needs a buffer tree in front of the port.
  for (genvar c = 0; c < COPIES; c++) begin : g_read
    logic read_clk;

    ibc_clock_gate u_read_gate (
      .clk    (clk),
      .en     (rst || offer),
      .test_en(scan_en),
      .gclk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (rst) begin
        read_ptr[c] <= 1'b0;
      end else begin
        read_ptr[c] <= read_ptr[c] ^ res_ready;
      end
    end

    assign res_data[40*c +: 40] = read_ptr[c] ? entry[1][40*c +: 40] : entry[0][40*c +: 40];
  end

  // ENTRIES
  for (genvar e = 0; e < 2; e++) begin : g_entry
    ibc_clock_gate u_entry_gate (
      .clk    (clk),
      .en     (best_done && write_ptr == 1'(e)),
      .test_en(scan_en),
      .gclk   (entry_clk[e])
    );

    logic [159:0] word;

    always_ff @(posedge entry_clk[e]) begin
      word <= best;
    end

    assign entry[e] = word;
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
