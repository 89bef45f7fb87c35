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

  logic                        pair_valid;
  logic                        pair_clk;
  logic                        cost_clk;
  logic [LANES-1:0][4:1][13:0] pair;          // partitions 1 to 4 with the rate term
  logic [LANES-1:0][12:0]      bottom;        // partition 2 without it
  logic [LANES-1:0]            pair_ok;
  logic [7:0]                  pair_dx;
  logic [7:0]                  pair_dy;
  logic                        pair_first;
  logic                        pair_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      cost_valid <= 1'b0;
    end else begin
      pair_valid <= cand_take;
      cost_valid <= pair_valid;
    end
  end

  // A10 PAIR SUMS
  ibc_clock_gate u_pair_gate (
    .clk    (clk),
    .en     (cand_take),
    .test_en(scan_en),
    .gclk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int l = 0; l < LANES; l++) begin
      pair[l][1] <= 14'(quad[l][0]) + 14'(quad[l][1]) + 14'(cand_rate[l]);
      pair[l][2] <= 14'(quad[l][2]) + 14'(quad[l][3]) + 14'(cand_rate[l]);
      pair[l][3] <= 14'(quad[l][0]) + 14'(quad[l][2]) + 14'(cand_rate[l]);
      pair[l][4] <= 14'(quad[l][1]) + 14'(quad[l][3]) + 14'(cand_rate[l]);
      bottom[l] <= 13'(quad[l][2]) + 13'(quad[l][3]);
    end
    pair_ok <= cand_valid;
    pair_dx <= cand_dx;
    pair_dy <= cand_dy;
    pair_first <= cand_first;
    pair_last <= cand_last;
  end

  // A11 COSTS
  // A valid cost is at most 16320 plus the rate term, so only an invalid
  // candidate reaches the 0xFFFF that the saturated add would give it.
  ibc_clock_gate u_cost_gate (
    .clk    (clk),
    .en     (pair_valid),
    .test_en(scan_en),
    .gclk   (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    for (int l = 0; l < LANES; l++) begin
      cost[l][0] <= pair_ok[l] ? 16'(pair[l][1]) + 16'(bottom[l]) : 16'hFFFF;
      for (int p = 1; p < 5; p++) begin
        cost[l][p] <= pair_ok[l] ? 16'(pair[l][p]) : 16'hFFFF;
      end
    end
    cost_dx <= pair_dx;
    cost_dy <= pair_dy;
    cost_first <= pair_first;
    cost_last <= pair_last;
  end

endmodule
