// Four-entry search command queue.
module ibc_cmd
  import ibc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        shadow_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cmd_data,       // reserved bits ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic        head_valid,
  output cmd_t        head,
  input  logic        pop
);

  localparam int FIELD_BITS = 53;   // command bits below the reserved field

  logic [3:0][FIELD_BITS-1:0] entry;
  logic [1:0]                 write_ptr;
  logic [1:0]                 read_ptr;
  logic [2:0]                 count;
  logic [2:0]                 count_next;
  logic                       ready;
  logic                       push;
  logic [FIELD_BITS-1:0]      head_q;
  logic [FIELD_BITS-1:0]      head_after_pop;
  logic [FIELD_BITS-1:0]      head_kept;
  logic [1:0]                 second_ptr;

  assign cmd_ready = ready & ~rst;
  assign push = cmd_valid & cmd_ready;
  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
      ready <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {1'b0, push};
      read_ptr <= read_ptr + {1'b0, pop};
      count <= count_next;
      ready <= shadow_valid & ~count_next[2];
    end
  end

  // ENTRIES
  // Each entry holds its command until its slot is written again, so each has a clock gate
  // of its own, open only on a push into that slot (power, record "Power recovery").
  logic [3:0] entry_clk;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    ibc_clock_gate u_entry_gate (
      .clk    (clk),
      .en     (push && write_ptr == 2'(e)),
      .test_en(scan_en),
      .gclk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry[e] <= cmd_data[FIELD_BITS-1:0];
    end
  end

  // HEAD REGISTER
  // The head is a register of its own, so that the block start sees no queue mux. Both
  // possible next heads are formed ahead of the pop, which only selects between them.
  assign second_ptr = read_ptr + 2'd1;
  assign head_after_pop = push && write_ptr == second_ptr ? cmd_data[FIELD_BITS-1:0] : entry[second_ptr];
  assign head_kept = count == 3'd0 ? cmd_data[FIELD_BITS-1:0] : head_q;

  // The head changes only on a pop or while the queue is empty; its gate is open then alone.
  logic head_clk;

  ibc_clock_gate u_head_gate (
    .clk    (clk),
    .en     (pop || count == 3'd0),
    .test_en(scan_en),
    .gclk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pop) begin
      head_q <= head_after_pop;
    end else begin
      head_q <= head_kept;
    end
  end

  assign head_valid = count != 3'd0;
  assign head = cmd_t'({11'd0, head_q});

endmodule
