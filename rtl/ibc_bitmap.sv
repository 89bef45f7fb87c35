// Reconstruction bitmaps of the two CTU slots.
module ibc_bitmap (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            set_due,     // a set of set_slot may come, from registers alone
  input  logic            set_valid,
  input  logic            set_slot,
  input  logic [5:0]      set_cell,
  input  logic            clear_due,   // a clear may come, from registers alone
  input  logic [1:0]      clear,
  output logic [1:0][63:0] bitmap
);

  // Each slot's bitmap changes only in reset, on a clear or on a set of that slot, so each
  // slot has a clock gate of its own (power, record "Power recovery"). The clear comes from the
  // block start and the set from the tag compare, both too late for a gate enable, so the gate
  // opens on their register-only forecasts and the bitmap holds through its data otherwise. A
  // clear wins over a set of the same slot in the same cycle.
  logic [1:0] slot_clk;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    ibc_clock_gate u_slot_gate (
      .clk    (clk),
      .en     (rst || clear_due || (set_due && set_slot == 1'(s))),
      .test_en(scan_en),
      .gclk   (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      if (rst | clear[s]) begin
        bitmap[s] <= 64'd0;
      end else if (set_valid & (set_slot == 1'(s))) begin
        bitmap[s][set_cell] <= 1'b1;
      end
    end
  end

endmodule
