// Bank mux and aligner feeding the reference row register of every lane.
module ibc_ref_align #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rd_fire,     // a reference read is presented this cycle
  input  logic [4:0]             rd_col,      // physical column of lane 0, modulo 32
  input  logic                   ref_load,    // the read of the previous cycle returns now
  input  logic [3:0][63:0]       bank_rdata,
  output logic [LANES-1:0][63:0] ref_rows
);

  localparam int SPAN = LANES + 7;    // pixels of one read that the lanes use

  logic                 select_clk;
  logic [2:0][3:0]      bank_select;        // one-hot bank of each window word
  logic [2:0][3:0]      bank_select_next;
  logic [7:0]           shift_select;       // one-hot pixel offset in the first word
  logic [7:0]           shift_select_next;
  logic [2:0][63:0]     window;
  logic [23:0][7:0]     window_pixels;
  logic [SPAN-1:0][7:0] aligned;

  // SELECTS
  // Decoded in A0 so that A1 holds only the macro access and two AND-OR levels.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int b = 0; b < 4; b++) begin
        bank_select_next[j][b] = rd_col[4:3] + 2'(j) == 2'(b);
      end
    end
    for (int o = 0; o < 8; o++) begin
      shift_select_next[o] = rd_col[2:0] == 3'(o);
    end
  end

  ibc_clock_gate u_select_gate (
    .clk    (clk),
    .en     (rd_fire),
    .test_en(scan_en),
    .gclk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    bank_select <= bank_select_next;
    shift_select <= shift_select_next;
  end

  // BANK MUX
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      window[j] = '0;
      for (int b = 0; b < 4; b++) begin
        window[j] = window[j] | ({64{bank_select[j][b]}} & bank_rdata[b]);
      end
    end
  end

  assign window_pixels = window;

  // ALIGNER
  always_comb begin
    for (int k = 0; k < SPAN; k++) begin
      aligned[k] = '0;
      for (int o = 0; o < 8; o++) begin
        aligned[k] = aligned[k] | ({8{shift_select[o]}} & window_pixels[o+k]);
      end
    end
  end

  // REFERENCE ROWS
  // Every lane keeps a register copy of its eight pixels, clocked by a gate of its own, so
  // that synthesis cannot merge the copies of a pixel that neighbouring lanes share and each
  // copy sits at the centre of its own lane's loads.
  for (genvar l = 0; l < LANES; l++) begin : g_ref
    logic ref_clk;

    ibc_clock_gate u_ref_gate (
      .clk    (clk),
      .en     (ref_load),
      .test_en(scan_en),
      .gclk   (ref_clk)
    );

    always_ff @(posedge ref_clk) begin
      ref_rows[l] <= aligned[l +: 8];
    end
  end

endmodule
