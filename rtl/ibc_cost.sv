// Partition SADs and saturated partition costs of every lane.
module ibc_cost #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // candidate row from the lanes and the tag pipeline
  input  logic                        cand_take,
  input  logic [LANES-1:0]            cand_valid,
  input  logic [LANES-1:0][9:0]       cand_rate,
  input  logic [7:0]                  cand_dx,
  input  logic [7:0]                  cand_dy,
  input  logic                        cand_first,
  input  logic                        cand_last,
  input  logic [LANES-1:0][3:0][11:0] quad,          // TL, TR, BL, BR from bit 0 up

  // costs into the min-tree
  output logic                        cost_valid,
  output logic [LANES-1:0][4:0][15:0] cost,
  output logic [7:0]                  cost_dx,
  output logic [7:0]                  cost_dy,
  output logic                        cost_first,
  output logic                        cost_last
);

  logic                        half_valid;
  logic                        half_clk;
  logic [LANES-1:0][12:0]      top;
  logic [LANES-1:0][12:0]      bottom;        // partition 2 without the rate term
  logic [LANES-1:0][12:0]      left;
  logic [LANES-1:0][12:0]      right;
  logic [LANES-1:0][14:0]      whole_sum;     // partition 0 with the rate term, carry-save
  logic [LANES-1:0][14:0]      whole_carry;
  logic [LANES-1:0][9:0]       half_rate;
  logic [LANES-1:0]            half_ok;
  logic [7:0]                  half_dx;
  logic [7:0]                  half_dy;
  logic                        half_first;
  logic                        half_last;

  logic                        pair_valid;
  logic                        pair_clk;
  logic [LANES-1:0][4:1][13:0] pair;          // partitions 1 to 4 with the rate term
  logic [LANES-1:0][14:0]      whole;         // partition 0 with the rate term
  logic [LANES-1:0]            pair_ok;
  logic [7:0]                  pair_dx;
  logic [7:0]                  pair_dy;
  logic                        pair_first;
  logic                        pair_last;

  logic                        cost_clk;

  // Full adders across three vectors: sum and carry, the carry moved up a bit.
  function automatic logic [1:0][14:0] save(logic [14:0] a, logic [14:0] b, logic [14:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      pair_valid <= 1'b0;
      cost_valid <= 1'b0;
    end else begin
      half_valid <= cand_take;
      pair_valid <= half_valid;
      cost_valid <= pair_valid;
    end
  end

  // A10 HALF SUMS
  // The 8x8 sum of four quadrants and the rate term is only compressed to two vectors here,
  // which keeps every add of this stage and the next to two inputs.
  ibc_clock_gate u_half_gate (
    .clk    (clk),
    .en     (cand_take),
    .test_en(scan_en),
    .gclk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0][14:0] first_level;
      logic [1:0][14:0] second_level;

      top[l] <= 13'(quad[l][0]) + 13'(quad[l][1]);
      bottom[l] <= 13'(quad[l][2]) + 13'(quad[l][3]);
      left[l] <= 13'(quad[l][0]) + 13'(quad[l][2]);
      right[l] <= 13'(quad[l][1]) + 13'(quad[l][3]);

      first_level = save(15'(quad[l][0]), 15'(quad[l][1]), 15'(quad[l][2]));
      second_level = save(15'(quad[l][3]), 15'(cand_rate[l]), first_level[1]);
      {whole_sum[l], whole_carry[l]} <= save(second_level[1], second_level[0], first_level[0]);
    end
    half_rate <= cand_rate;
    half_ok <= cand_valid;
    half_dx <= cand_dx;
    half_dy <= cand_dy;
    half_first <= cand_first;
    half_last <= cand_last;
  end

  // A11 PAIR SUMS
  // An invalid candidate leaves its sums all ones, so that the cost stage has only to put the
  // invalid flag on top to reach 0xFFFF.
  ibc_clock_gate u_pair_gate (
    .clk    (clk),
    .en     (half_valid),
    .test_en(scan_en),
    .gclk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int l = 0; l < LANES; l++) begin
      pair[l][1] <= half_ok[l] ? 14'(top[l]) + 14'(half_rate[l]) : '1;
      pair[l][2] <= half_ok[l] ? 14'(bottom[l]) + 14'(half_rate[l]) : '1;
      pair[l][3] <= half_ok[l] ? 14'(left[l]) + 14'(half_rate[l]) : '1;
      pair[l][4] <= half_ok[l] ? 14'(right[l]) + 14'(half_rate[l]) : '1;
      whole[l] <= half_ok[l] ? whole_sum[l] + whole_carry[l] : '1;
    end
    pair_ok <= half_ok;
    pair_dx <= half_dx;
    pair_dy <= half_dy;
    pair_first <= half_first;
    pair_last <= half_last;
  end

  // A12 COSTS
  // A valid cost is at most 16320 plus the rate term, below 2^15, so the bits above the sums
  // hold the invalid flag alone. The stage has no logic because it spans the wire from the lane
  // tails to the cost block.
  ibc_clock_gate u_cost_gate (
    .clk    (clk),
    .en     (pair_valid),
    .test_en(scan_en),
    .gclk   (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    for (int l = 0; l < LANES; l++) begin
      cost[l][0] <= {!pair_ok[l], whole[l]};
      for (int p = 1; p < 5; p++) begin
        cost[l][p] <= {{2{!pair_ok[l]}}, pair[l][p]};
      end
    end
    cost_dx <= pair_dx;
    cost_dy <= pair_dy;
    cost_first <= pair_first;
    cost_last <= pair_last;
  end

endmodule
