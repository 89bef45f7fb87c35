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
  output logic [4:0][31:0]            best_next
);

  localparam int LANE_BITS = LANES > 4 ? 3 : 2;    // lane index, LANES is 4 to 6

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
  logic [4:0][31:0]               best;

  always_ff @(posedge clk) begin
    if (rst) begin
      min_valid <= 1'b0;
    end else begin
      min_valid <= cost_valid;
    end
  end

  // A12 MIN TREE
  // Every pair is compared at once and the winner picked one-hot, which keeps
  // the stage to one comparator depth. A tie goes to the lower lane.
  always_comb begin
    for (int p = 0; p < 5; p++) begin
      tree_cost[p] = '0;
      tree_lane[p] = '0;
      for (int l = 0; l < LANES; l++) begin
        logic wins;
        wins = 1'b1;
        for (int k = 0; k < LANES; k++) begin
          if (k < l) begin
            wins = wins && cost[l][p] < cost[k][p];
          end else if (k > l) begin
            wins = wins && cost[l][p] <= cost[k][p];
          end
        end
        tree_cost[p] = tree_cost[p] | ({16{wins}} & cost[l][p]);
        tree_lane[p] = tree_lane[p] | ({LANE_BITS{wins}} & LANE_BITS'(l));
      end
    end
  end

  ibc_clock_gate u_min_gate (
    .clk    (clk),
    .en     (cost_valid),
    .test_en(scan_en),
    .gclk   (min_clk)
  );

  always_ff @(posedge min_clk) begin
    min_cost <= tree_cost;
    min_lane <= tree_lane;
    min_dx <= cost_dx;
    min_dy <= cost_dy;
    min_first <= cost_first;
    min_last <= cost_last;
  end

  // A13 RUNNING BEST
  // The first row of a block compares against 0xFFFF, which resets the best.
  // The block's last row pushes the updated best straight into the result queue.
  assign best_done = min_valid && min_last;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      best_next[p] = best[p];
      if (min_cost[p] < (min_first ? 16'hFFFF : best[p][31:16])) begin
        best_next[p] = {min_cost[p], min_dy, min_dx + 8'(min_lane[p])};
      end else if (min_first) begin
        best_next[p] = {16'hFFFF, 16'd0};
      end
    end
  end

  // A partition's best changes only on a valid row that is a block's first row or has a lower
  // cost, so each partition has a clock gate of its own, open in those cycles alone (power,
  // record "Power recovery"). On every other valid row best_next equals best.
  logic [4:0] best_clk;

  for (genvar p = 0; p < 5; p++) begin : g_best
    ibc_clock_gate u_best_gate (
      .clk    (clk),
      .en     (min_valid && (min_first || min_cost[p] < best[p][31:16])),
      .test_en(scan_en),
      .gclk   (best_clk[p])
    );

    always_ff @(posedge best_clk[p]) begin
      best[p] <= best_next[p];
    end
  end

endmodule
