// Min-tree across the lanes and the running best of every partition.
module ibc_select #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // costs of one candidate row
  input  logic                        cost_valid,
  input  logic [LANES-1:0][4:0][15:0] cost,
  input  logic [7:0]                  cost_dx,
  input  logic [7:0]                  cost_dy,
  input  logic                        cost_first,
  input  logic                        cost_last,

  // best of a finished block, partition p in bits 32p+31 to 32p
  output logic                        best_done,
  output logic [4:0][31:0]            best
);

  localparam int LANE_BITS = LANES > 4 ? 3 : 2;    // lane index, LANES is 4 to 6
  localparam int PAIRS = (LANES + 1) / 2;          // lane pairs of the first level

  logic                           pick_valid;
  logic                           pick_clk;
  logic [PAIRS-1:0][4:0][15:0]    pick_cost;
  logic [PAIRS-1:0][4:0]          pick_lane;       // the odd lane of the pair won
  logic [7:0]                     pick_dx;
  logic [7:0]                     pick_dy;
  logic                           pick_first;
  logic                           pick_last;

  logic                           min_valid;
  logic                           min_clk;
  logic [4:0][15:0]               min_cost;
  logic [4:0][LANE_BITS-1:0]      min_lane;
  logic [7:0]                     min_dx;
  logic [7:0]                     min_dy;
  logic                           min_first;
  logic                           min_last;
  logic [4:0][15:0]               tree_cost;
  logic [4:0][LANE_BITS-1:0]      tree_lane;

  // Cost compare split at the byte, which keeps synthesis from turning it into one carry chain
  // of 16 bits.
  function automatic logic below(logic [15:0] a, logic [15:0] b);
    return a[15:8] < b[15:8] || (a[15:8] == b[15:8] && a[7:0] < b[7:0]);
  endfunction

  // The push follows the block's last row by a cycle, when best holds the final values. A first
  // row of the next block in that cycle changes best only at its end.
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      min_valid <= 1'b0;
      best_done <= 1'b0;
    end else begin
      pick_valid <= cost_valid;
      min_valid <= pick_valid;
      best_done <= min_valid && min_last;
    end
  end

  // A13 LANE PAIRS
  // The odd lane wins only with a lower cost, so a tie goes to the lower lane.
  ibc_clock_gate u_pick_gate (
    .clk    (clk),
    .en     (cost_valid),
    .test_en(scan_en),
    .gclk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    for (int j = 0; j < PAIRS; j++) begin
      for (int p = 0; p < 5; p++) begin
        if (2*j + 1 < LANES && below(cost[2*j+1][p], cost[2*j][p])) begin
          pick_cost[j][p] <= cost[2*j+1][p];
          pick_lane[j][p] <= 1'b1;
        end else begin
          pick_cost[j][p] <= cost[2*j][p];
          pick_lane[j][p] <= 1'b0;
        end
      end
    end
    pick_dx <= cost_dx;
    pick_dy <= cost_dy;
    pick_first <= cost_first;
    pick_last <= cost_last;
  end

  // A14 MIN TREE
  // The pair winners are compared at once and the winner picked one-hot. A tie goes to the
  // lower pair.
  always_comb begin
    for (int p = 0; p < 5; p++) begin
      tree_cost[p] = '0;
      tree_lane[p] = '0;
      for (int j = 0; j < PAIRS; j++) begin
        logic wins;
        wins = 1'b1;
        for (int k = 0; k < PAIRS; k++) begin
          if (k < j) begin
            wins = wins && below(pick_cost[j][p], pick_cost[k][p]);
          end else if (k > j) begin
            wins = wins && !below(pick_cost[k][p], pick_cost[j][p]);
          end
        end
        tree_cost[p] = tree_cost[p] | ({16{wins}} & pick_cost[j][p]);
        tree_lane[p] = tree_lane[p] | ({LANE_BITS{wins}} & LANE_BITS'(2*j + int'(pick_lane[j][p])));
      end
    end
  end

  ibc_clock_gate u_min_gate (
    .clk    (clk),
    .en     (pick_valid),
    .test_en(scan_en),
    .gclk   (min_clk)
  );

  always_ff @(posedge min_clk) begin
    min_cost <= tree_cost;
    min_lane <= tree_lane;
    min_dx <= pick_dx;
    min_dy <= pick_dy;
    min_first <= pick_first;
    min_last <= pick_last;
  end

  // A15 RUNNING BEST
  // A partition's best changes only on a valid row that is a block's first row or has a lower
  // cost, so each partition has a clock gate of its own, open in those cycles alone (power,
  // record "Power recovery"). The compare drives that gate alone. A row without a valid
  // candidate reaches the register only as a block's first row, with 0xFFFF (the one cost with
  // bit 15 set) and a zero vector.
  logic [4:0] best_clk;

  for (genvar p = 0; p < 5; p++) begin : g_best
    ibc_clock_gate u_best_gate (
      .clk    (clk),
      .en     (min_valid && (min_first || below(min_cost[p], best[p][31:16]))),
      .test_en(scan_en),
      .gclk   (best_clk[p])
    );

    always_ff @(posedge best_clk[p]) begin
      best[p][31:16] <= min_cost[p];
      best[p][15:0] <= min_cost[p][15] ? 16'd0 : {min_dy, min_dx + 8'(min_lane[p])};
    end
  end

endmodule
