// Reconstruction bitmaps of the two CTU slots.
module ibc_bitmap (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            set_valid,
  input  logic            set_slot,
  input  logic [5:0]      set_cell,
  input  logic [1:0]      clear,
  output logic [1:0][63:0] bitmap
);

  // Each slot's bitmap changes only in reset, on a clear or on a set of that slot, so each
  // slot has a clock gate of its own, open in those cycles alone (power, record "Power
  // recovery"). A clear wins over a set of the same slot in the same cycle.
  logic [1:0] slot_clk;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    ibc_clock_gate u_slot_gate (
      .clk    (clk),
      .en     (rst || clear[s] || (set_valid && set_slot == 1'(s))),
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
