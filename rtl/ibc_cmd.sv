// Four-entry search command queue.
module ibc_cmd
  import ibc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        run,            // out of reset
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

  localparam int FIELD_BITS = 54;   // command bits below the reserved field

  logic [3:0][FIELD_BITS-1:0] entry;
  logic [1:0]                 write_ptr;
  logic [1:0]                 read_ptr;
  logic [3:0]                 fill;           // entries in use, bit n set for more than n
  logic                       ready;
  logic                       push;
  logic [3:0]                 fill_kept;      // fill after this cycle's pop, without a push
  logic [3:0]                 fill_pushed;    // the same with a push
  logic [3:0]                 fill_hold;
  logic [3:0]                 fill_grow;
  logic [3:0]                 fill_next;
  logic                       ready_block;    // a push in this cycle fills the queue
  logic                       ready_stop;     // without a push the queue has no room
  logic                       ready_next;
  logic [FIELD_BITS-1:0]      head_q;
  logic                       head_from_port;
  logic [1:0]                 second_ptr;

  // PORT
  // Both outcomes of a push are formed ahead from registers and the pop, and cmd_valid only
  // chooses between them. A push can only add to the fill and take away room.
  assign cmd_ready = ready & run;
  assign push = cmd_valid & ready;

  assign fill_kept = pop ? {1'b0, fill[3:1]} : fill;
  assign fill_pushed = pop ? fill : {fill[2:0], 1'b1};
  assign head_valid = fill[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
    end else begin
      write_ptr <= push ? write_ptr + 2'd1 : write_ptr;
      read_ptr <= read_ptr + 2'(pop);
    end
  end

  // PORT CELLS
  // Synthesis sees no input delays and would bury cmd_valid under the logic that it shares
  // with the pop, so the fill and the ready have their last gate instantiated: cmd_valid
  // passes one cell, and every other term, the reset included, is formed ahead.
  assign fill_hold = {4{~rst}} & fill_kept;
  assign fill_grow = {4{~rst & ready}} & fill_pushed;
  assign ready_block = ready & fill_pushed[3];
  assign ready_stop = rst | ~shadow_valid | fill_kept[3];

  for (genvar i = 0; i < 4; i++) begin : g_fill
    AO21x1_ASAP7_75t_R u_fill (
      .A1(cmd_valid),
      .A2(fill_grow[i]),
      .B (fill_hold[i]),
      .Y (fill_next[i])
    );
  end

  AOI21x1_ASAP7_75t_R u_ready (
    .A1(cmd_valid),
    .A2(ready_block),
    .B (ready_stop),
    .Y (ready_next)
  );

  always_ff @(posedge clk) begin
    fill <= fill_next;
    ready <= ready_next;
  end

  // ENTRIES
  // The entry under the write pointer is free whenever the queue has room, so it takes the
  // port's data in every such cycle, and its gate needs no cmd_valid, which arrives too late for
  // a gate enable. Only a push moves the pointer past it.
  logic [3:0] entry_clk;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    ibc_clock_gate u_entry_gate (
      .clk    (clk),
      .en     (ready && write_ptr == 2'(e)),
      .test_en(scan_en),
      .gclk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry[e] <= cmd_data[FIELD_BITS-1:0];
    end
  end

  // HEAD REGISTER
  // The head is a register of its own, so that the block start sees no queue mux. With one
  // command or none the next head can only come from the port, otherwise it is the second entry.
  // Neither choice depends on the push or the pop, which only open the gate.
  assign second_ptr = read_ptr + 2'd1;
  assign head_from_port = !fill[1];

  // The head changes only on a pop or while the queue is empty; its gate is open then alone.
  logic head_clk;

  ibc_clock_gate u_head_gate (
    .clk    (clk),
    .en     (pop || !fill[0]),
    .test_en(scan_en),
    .gclk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_from_port ? cmd_data[FIELD_BITS-1:0] : entry[second_ptr];
  end

  assign head = cmd_t'({10'd0, head_q});

endmodule
