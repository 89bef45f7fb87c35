// Reconstruction bitmaps of the two CTU slots.
module ibc_bitmap (
  input  logic            clk,
  input  logic            rst,
  input  logic            set_valid,
  input  logic            set_slot,
  input  logic [5:0]      set_cell,
  input  logic [1:0]      clear,
  output logic [1:0][63:0] bitmap
);

  // A clear wins over a set of the same slot in the same cycle.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst | clear[s]) begin
        bitmap[s] <= 64'd0;
      end else if (set_valid & (set_slot == 1'(s))) begin
        bitmap[s][set_cell] <= 1'b1;
      end
    end
  end

endmodule
