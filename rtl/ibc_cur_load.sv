// Loader of the next block's original rows into the next-block register.
module ibc_cur_load (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // command head
  input  logic             head_valid,
  input  logic [2:0]       head_bx,
  input  logic [2:0]       head_by,
  input  logic             new_ctu,      // the head starts a new CTU
  input  logic             ctu_valid,    // a CTU has started since the reset
  input  logic             pop,

  // original intake
  input  logic [1:0]       buf_full,
  output logic [1:0]       release_buf,
  output logic             rd_en,
  output logic             rd_buf,
  output logic             rd_par,
  output logic [7:0]       rd_addr,
  input  logic [63:0]      rd_data,

  // next-block register
  output logic             nb_ready,
  output logic [7:0][63:0] next_rows
);

  logic       loaded;       // the head's load has begun
  logic       buf_sel;      // buffer of the last loaded CTU
  logic       buf_next;
  logic [2:0] row;
  logic       start;
  logic       shift;
  logic       shift_clk;

  // START
  assign buf_next = buf_sel ^ new_ctu;
  assign start = head_valid && !loaded && (!new_ctu || buf_full[buf_next]);
  assign release_buf = {2{start && new_ctu && ctu_valid}} & (2'b01 << buf_sel);
  assign nb_ready = loaded && !rd_en;

  // The buffer pointer resets to 1 so that the first CTU toggles it to buffer 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
      buf_sel <= 1'b1;
      rd_en <= 1'b0;
      row <= 3'd0;
      shift <= 1'b0;
    end else begin
      if (start) begin
        loaded <= 1'b1;
        buf_sel <= buf_next;
      end else if (pop) begin
        loaded <= 1'b0;
      end
      rd_en <= start || (rd_en && row != 3'd7);
      row <= start ? 3'd0 : row + 3'(rd_en);
      shift <= rd_en;
    end
  end

  // ROW READS
  always_ff @(posedge clk) begin
    rd_buf <= start ? buf_next : buf_sel;
    rd_par <= head_bx[0];
    rd_addr <= {head_by, start ? 3'd0 : row + 3'd1, head_bx[2:1]};
  end

  // NEXT-BLOCK REGISTER
  // Rows shift in from the top, so row 0 reaches the bottom with the eighth read.
  ibc_clock_gate u_shift_gate (
    .clk    (clk),
    .en     (shift),
    .test_en(scan_en),
    .gclk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    next_rows[7] <= rd_data;
    for (int r = 0; r < 7; r++) begin
      next_rows[r] <= next_rows[r+1];
    end
  end

endmodule
