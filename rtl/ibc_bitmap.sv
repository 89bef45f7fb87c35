// Reconstruction bitmaps of the two CTU slots.
module ibc_bitmap (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            set_due,     // a set of set_slot may come, from registers alone
  input  logic            set_valid,
  input  logic            top_due,     // row 0 of a cell of set_slot may be kept, from registers alone
  input  logic            top_valid,
  input  logic            set_slot,
  input  logic [5:0]      set_cell,
  input  logic            clear_due,   // a clear may come, from registers alone
  input  logic [1:0]      clear,
  output logic [1:0][63:0] bitmap
);

  // Each slot's bitmap changes only in reset, on a clear or on a row 0 or row 7 of that slot,
  // so each slot has a clock gate of its own (power, record "Power recovery"). The clear comes
  // from the block start and the set from the tag compare, both too late for a gate enable, so
  // the gate opens on their register-only forecasts and the registers hold through their data
  // otherwise. A clear wins over a set of the same slot in the same cycle.
  //
  // A row 7 sets its cell only if the cell's row 0 was kept since the slot's last clear. Rows
  // come top to bottom and a slot is cleared whenever its tag stops being kept, so rows 1 to 6
  // were kept as well, and a cell whose first rows were dropped is never set.
  logic [1:0]       slot_clk;
  logic [1:0][63:0] top_kept;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    ibc_clock_gate u_slot_gate (
      .clk    (clk),
      .en     (rst || clear_due || ((set_due || top_due) && set_slot == 1'(s))),
      .test_en(scan_en),
      .gclk   (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      if (rst | clear[s]) begin
        top_kept[s] <= 64'd0;
        bitmap[s] <= 64'd0;
      end else if (set_slot == 1'(s)) begin
        if (top_valid)
          top_kept[s][set_cell] <= 1'b1;
        if (set_valid & top_kept[s][set_cell])
          bitmap[s][set_cell] <= 1'b1;
      end
    end
  end

endmodule
