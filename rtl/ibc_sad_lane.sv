// One SAD lane of eight absolute-difference rows with systolic quadrant sums.
module ibc_sad_lane (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             step,        // the reference row taken in the previous cycle is compared
  input  logic             accum,       // the row sums of the previous cycle move into the partial sums
  input  logic             cur_load,    // take the next block's rows
  input  logic [7:0][63:0] next_rows,
  input  logic [63:0]      ref_row,
  output logic [11:0]      sad_tl,
  output logic [11:0]      sad_tr,
  output logic [11:0]      sad_bl,
  output logic [11:0]      sad_br
);

  function automatic logic [7:0] abs_diff(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] forward;
    logic [7:0] backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    abs_diff = forward[8] ? backward : forward[7:0];
  endfunction

  // Two levels of full adders take four differences to a sum and a carry word.
  function automatic logic [17:0] compress(input logic [3:0][7:0] diff);
    logic [7:0] sum1;
    logic [8:1] carry1;
    logic [8:0] a;
    logic [8:0] b;
    logic [8:0] c;
    logic [8:0] sum2;
    logic [9:1] carry2;
    sum1 = diff[0] ^ diff[1] ^ diff[2];
    carry1 = (diff[0] & diff[1]) | (diff[0] & diff[2]) | (diff[1] & diff[2]);
    a = {1'b0, sum1};
    b = {carry1, 1'b0};
    c = {1'b0, diff[3]};
    sum2 = a ^ b ^ c;
    carry2 = (a & b) | (a & c) | (b & c);
    compress = {carry2, sum2};
  endfunction

  logic                  load_clk;
  logic                  step_clk;
  logic                  accum_clk;
  logic [7:0][63:0]      cur_rows;
  logic [7:0][1:0][8:0]  row_sum;      // left and right half of every row, carry-save
  logic [7:0][1:0][9:1]  row_carry;

  // rows 0 to 3 build the top quadrants
  logic [9:0]  top_left0;
  logic [9:0]  top_right0;
  logic [10:0] top_left1;
  logic [10:0] top_right1;
  logic [11:0] top_left2;
  logic [11:0] top_right2;
  logic [11:0] top_left3;
  logic [11:0] top_right3;

  // rows 4 to 7 build the bottom quadrants and carry the top ones
  logic [9:0]       bottom_left4;
  logic [9:0]       bottom_right4;
  logic [10:0]      bottom_left5;
  logic [10:0]      bottom_right5;
  logic [11:0]      bottom_left6;
  logic [11:0]      bottom_right6;
  logic [11:0]      bottom_left7;
  logic [11:0]      bottom_right7;
  logic [7:4][11:0] carry_left;
  logic [7:4][11:0] carry_right;

  // CURRENT BLOCK ROWS
  ibc_clock_gate u_load_gate (
    .clk    (clk),
    .en     (cur_load),
    .test_en(scan_en),
    .gclk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    cur_rows <= next_rows;
  end

  // ROW SUMS
  // The carry-propagate add is left to the partial-sum step, which keeps each
  // of the two cycles to one difference or one adder.
  ibc_clock_gate u_step_gate (
    .clk    (clk),
    .en     (step),
    .test_en(scan_en),
    .gclk   (step_clk)
  );

  for (genvar r = 0; r < 8; r++) begin : g_row
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [3:0][7:0] diff;

      for (genvar j = 0; j < 4; j++) begin : g_pixel
        assign diff[j] = abs_diff(cur_rows[r][32*h+8*j +: 8], ref_row[32*h+8*j +: 8]);
      end

      always_ff @(posedge step_clk) begin
        {row_carry[r][h], row_sum[r][h]} <= compress(diff);
      end
    end
  end

  // PARTIAL SUMS
  ibc_clock_gate u_accum_gate (
    .clk    (clk),
    .en     (accum),
    .test_en(scan_en),
    .gclk   (accum_clk)
  );

  always_ff @(posedge accum_clk) begin
    top_left0 <= 10'(row_sum[0][0]) + {row_carry[0][0], 1'b0};
    top_right0 <= 10'(row_sum[0][1]) + {row_carry[0][1], 1'b0};
    top_left1 <= 11'(top_left0) + 11'(row_sum[1][0]) + {row_carry[1][0], 1'b0};
    top_right1 <= 11'(top_right0) + 11'(row_sum[1][1]) + {row_carry[1][1], 1'b0};
    top_left2 <= 12'(top_left1) + 12'(row_sum[2][0]) + 12'({row_carry[2][0], 1'b0});
    top_right2 <= 12'(top_right1) + 12'(row_sum[2][1]) + 12'({row_carry[2][1], 1'b0});
    top_left3 <= top_left2 + 12'(row_sum[3][0]) + 12'({row_carry[3][0], 1'b0});
    top_right3 <= top_right2 + 12'(row_sum[3][1]) + 12'({row_carry[3][1], 1'b0});

    bottom_left4 <= 10'(row_sum[4][0]) + {row_carry[4][0], 1'b0};
    bottom_right4 <= 10'(row_sum[4][1]) + {row_carry[4][1], 1'b0};
    bottom_left5 <= 11'(bottom_left4) + 11'(row_sum[5][0]) + {row_carry[5][0], 1'b0};
    bottom_right5 <= 11'(bottom_right4) + 11'(row_sum[5][1]) + {row_carry[5][1], 1'b0};
    bottom_left6 <= 12'(bottom_left5) + 12'(row_sum[6][0]) + 12'({row_carry[6][0], 1'b0});
    bottom_right6 <= 12'(bottom_right5) + 12'(row_sum[6][1]) + 12'({row_carry[6][1], 1'b0});
    bottom_left7 <= bottom_left6 + 12'(row_sum[7][0]) + 12'({row_carry[7][0], 1'b0});
    bottom_right7 <= bottom_right6 + 12'(row_sum[7][1]) + 12'({row_carry[7][1], 1'b0});

    carry_left[4] <= top_left3;
    carry_right[4] <= top_right3;
    for (int r = 5; r < 8; r++) begin
      carry_left[r] <= carry_left[r-1];
      carry_right[r] <= carry_right[r-1];
    end
  end

  assign sad_tl = carry_left[7];
  assign sad_tr = carry_right[7];
  assign sad_bl = bottom_left7;
  assign sad_br = bottom_right7;

endmodule
