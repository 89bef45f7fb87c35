// Reconstructed-row intake, tag classification and reconstruction bank writes.
module ibc_rec_in (
  input  logic             clk,
  input  logic             rst,
  input  logic             run,          // out of reset
  input  logic [63:0]      rec_data,
  input  logic [10:0]      rec_addr,
  input  logic             rec_valid,
  output logic             rec_ready,
  output logic             pend_valid,
  output logic [1:0]       pend_bank,
  input  logic             ctu_valid,
  input  logic [1:0]       cur_tag,
  input  logic             left_valid,
  input  logic [3:0]       rd_en,
  input  logic [3:0][7:0]  rd_addr,
  output logic [3:0]       bank_ce,
  output logic [3:0]       bank_we,
  output logic [3:0][7:0]  bank_addr,
  output logic [3:0][63:0] bank_wdata,
  output logic             set_due,      // a row that may set a bitmap cell is in R2
  output logic             set_valid,
  output logic             top_due,      // a row 0 of a cell is in R2
  output logic             top_valid,
  output logic             set_slot,
  output logic [5:0]       set_cell,
  output logic             row_dropped   // a row was dropped in the previous cycle
);

  logic        r1_valid;
  logic [10:0] r1_addr;
  logic [63:0] r1_data;
  logic [3:0]  r2_bank;      // one-hot bank of the row in R2
  logic [10:0] r2_addr;
  logic [63:0] r2_data;
  logic        r2_valid;
  logic [1:0]  r2_tag;
  logic [5:0]  r2_row;
  logic [2:0]  r2_wcol;
  logic [7:0]  write_addr;
  logic        kept;

  assign rec_ready = run;

  // R1
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_addr <= rec_addr;
    r1_data <= rec_data;
  end

  assign pend_valid = r1_valid;
  assign pend_bank = r1_addr[1:0];

  // R2
  always_ff @(posedge clk) begin
    if (rst) begin
      r2_bank <= 4'd0;
    end else begin
      r2_bank <= {4{r1_valid}} & (4'd1 << r1_addr[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    r2_addr <= r1_addr;
    r2_data <= r1_data;
  end

  // CLASSIFICATION
  assign r2_valid = |r2_bank;
  assign r2_tag = r2_addr[10:9];
  assign r2_row = r2_addr[8:3];
  assign r2_wcol = r2_addr[2:0];
  assign kept = ctu_valid & ((r2_tag == cur_tag) | (left_valid & (r2_tag == cur_tag - 2'd1)));
  assign write_addr = {r2_row, r2_tag[0], r2_wcol[2]};

  // BANK PORTS
  // A dropped row still reads its bank, which no search read uses in that cycle.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b] = r2_bank[b] & kept;
      bank_ce[b] = r2_bank[b] | rd_en[b];
      bank_addr[b] = r2_bank[b] ? write_addr : rd_addr[b];
      bank_wdata[b] = r2_data;
    end
  end

  // BITMAP SET
  // set_due comes from registers alone, for the bitmap's clock gates; set_valid adds the tags.
  assign set_due = r2_valid & (r2_row[2:0] == 3'd7);
  assign set_valid = set_due & kept;
  assign top_due = r2_valid & (r2_row[2:0] == 3'd0);
  assign top_valid = top_due & kept;
  assign set_slot = r2_tag[0];
  assign set_cell = {r2_row[5:3], r2_wcol};

  // DROP COUNT
  // Registered so that the tag compare stays off the status gate and counters.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_dropped <= 1'b0;
    end else begin
      row_dropped <= r2_valid & ~kept;
    end
  end

endmodule
