// Validity and rate length of one candidate row across the lanes.
module ibc_valid #(
  parameter int LANES = 4
) (
  input  logic                  range_clk,    // loads the column range at the group's third read
  input  logic                  group_clk,    // loads the column terms at the group's fourth read

  // group, lane 0
  input  logic signed [9:0]     col_u,        // relative column
  input  logic [2:0]            col_offset,   // physical column mod 8
  input  logic [7:0]            col_rem,      // window columns from this group on
  input  logic [7:0]            col_dx,
  input  logic signed [9:0]     col_dxp,      // dx - pred_x
  input  logic signed [9:0]     col_ndxp,     // pred_x - dx
  input  logic [2:0][7:0]       snapshot,     // bitmap of the group's three cell columns
  input  logic                  left_ok,
  input  logic signed [7:0]     col_max,      // last first column inside region, picture and wavefront

  // candidate row
  input  logic signed [9:0]     row_v,        // relative top row
  input  logic [7:0]            row_dy,
  input  logic signed [9:0]     row_dyp,      // dy - pred_y
  input  logic signed [9:0]     row_ndyp,     // pred_y - dy
  input  logic signed [7:0]     row_lim,      // last top row inside region and picture

  output logic [LANES-1:0]      valid,
  output logic [LANES-1:0][4:0] rate_len      // half the exp-Golomb length of both components
);

  function automatic logic [3:0] bit_length(input logic [8:0] value);
    bit_length = 4'd0;
    for (int b = 0; b < 9; b++) begin
      if (value[b]) begin
        bit_length = 4'(b + 1);
      end
    end
  endfunction

  // ROW TERMS
  logic signed [7:0]  dy;
  logic signed [9:0]  row_lim_wide;
  logic               row_ok;
  logic               row_near;
  logic [2:0]         cell_top;
  logic [2:0]         cell_bottom;
  logic [3:0]         len_y;

  assign dy = row_dy;
  assign row_lim_wide = {{2{row_lim[7]}}, row_lim};
  assign row_ok = row_v >= 0 && row_v <= row_lim_wide;
  assign row_near = dy >= -7 && dy <= 7;
  assign cell_top = row_v[5:3];
  assign cell_bottom = row_v[5:3] + 3'(row_v[2:0] != 3'd0);
  assign len_y = bit_length(row_dyp[9] ? row_ndyp[8:0] : row_dyp[8:0]);

  // COLUMN RANGE
  // Lane l lies in the range when low >= -l and high >= l, so one subtraction serves all
  // lanes. Both are registered, clamped to the span that the lanes can tell apart.
  localparam int REACH = LANES - 1;

  logic signed [10:0] col_u_wide;
  logic signed [10:0] col_max_wide;
  logic signed [10:0] low;       // lane 0's column above the first allowed one
  logic signed [10:0] high;      // last allowed column above lane 0's
  logic signed [3:0]  low_near;  // low, at most 0 and at least -REACH - 1
  logic signed [3:0]  high_near; // high, at least -1 and at most REACH

  assign col_u_wide = {col_u[9], col_u};
  assign col_max_wide = {{3{col_max[7]}}, col_max};
  assign low = left_ok ? col_u_wide + 11'sd64 : col_u_wide;
  assign high = col_max_wide - col_u_wide;

  always_ff @(posedge range_clk) begin
    low_near <= low > 11'sd0 ? 4'sd0 : low < -11'(REACH + 1) ? -4'(REACH + 1) : 4'(low);
    high_near <= high < -11'sd1 ? -4'sd1 : high > 11'(REACH) ? 4'(REACH) : 4'(high);
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [7:0]  dx;
    logic signed [9:0]  dxp;
    logic signed [9:0]  ndxp;
    logic [4:0]         first_pixel;
    logic [4:0]         last_pixel;
    logic               col_ok;
    logic               near_x;
    logic [3:0]         len_x;
    logic [7:0]         cells;     // per cell row, both cell columns reconstructed

    assign dx = col_dx + 8'(l);
    assign dxp = col_dxp + 10'(l);
    assign ndxp = col_ndxp - 10'(l);
    assign first_pixel = 5'(col_offset) + 5'(l);
    assign last_pixel = first_pixel + 5'd7;

    // column terms
    always_ff @(posedge group_clk) begin
      col_ok <= low_near >= -4'(l) && high_near >= 4'(l) && 8'(l) < col_rem;
      near_x <= dx >= -7 && dx <= 7;
      len_x <= bit_length(dxp[9] ? ndxp[8:0] : dxp[8:0]);
      cells <= snapshot[first_pixel[4:3]] & snapshot[last_pixel[4:3]];
    end

    assign valid[l] = col_ok && row_ok && cells[cell_top] && cells[cell_bottom] && !(near_x && row_near);
    assign rate_len[l] = 5'(len_x) + 5'(len_y) + 5'd1;
  end

endmodule
