// Original stream intake into the two ping-pong CTU buffers.
module ibc_org_in (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [127:0]     org_tdata,
  input  logic             org_tvalid,
  input  logic             org_tlast,
  output logic             org_tready,
  output logic [1:0]       buf_full,
  input  logic [1:0]       release_buf,
  input  logic             rd_en,
  input  logic             rd_buf,
  input  logic             rd_par,
  input  logic [7:0]       rd_addr,
  output logic [63:0]      rd_data,
  output logic [3:0]       bank_ce,
  output logic [3:0]       bank_we,
  output logic [3:0][7:0]  bank_addr,
  output logic [3:0][63:0] bank_wdata,
  input  logic [3:0][63:0] bank_rdata,
  output logic             ctu_discard
);

  logic         ready;
  logic         write_buf;    // buffer taking the next beat
  logic [7:0]   beat;         // beats of the current CTU so far
  logic         long_ctu;     // skipping beats up to the next tlast
  logic         accept;
  logic         last_beat;
  logic         whole;
  logic         short_ctu;
  logic         overrun;
  logic         write_beat;
  logic [1:0]   full_next;
  logic [1:0]   full_kept;    // full flags after this cycle's release
  logic         write_buf_next;
  logic [1:0]   write_en;     // per buffer, the write of this cycle
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         write_clk;
  logic [1:0]   read_sel;

  // BEAT CLASSIFICATION
  assign org_tready = ready & ~rst;
  assign accept = org_tvalid & org_tready;
  assign last_beat = beat == 8'd255;
  assign whole = accept & ~long_ctu & last_beat & org_tlast;
  assign short_ctu = accept & ~long_ctu & ~last_beat & org_tlast;
  assign overrun = accept & ~long_ctu & last_beat & ~org_tlast;
  assign write_beat = accept & ~long_ctu;

  // BUFFER STATE
  assign full_kept = buf_full & ~release_buf;
  assign full_next = full_kept | ({1'b0, whole} << write_buf);
  assign write_buf_next = write_buf ^ whole;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
      write_buf <= 1'b0;
      beat <= 8'd0;
      long_ctu <= 1'b0;
      buf_full <= 2'b00;
      write_en <= 2'b00;
      ctu_discard <= 1'b0;
    end else begin
      // A whole CTU fills the buffer being written and moves on to the other one. Both
      // outcomes are formed ahead of org_tvalid, which arrives late, and it only selects.
      ready <= whole ? ~full_kept[~write_buf] : ~full_kept[write_buf];
      write_buf <= write_buf_next;
      if (accept) begin
        beat <= org_tlast ? 8'd0 : beat + 8'd1;
        long_ctu <= long_ctu ? ~org_tlast : overrun;
      end
      buf_full <= full_next;
      write_en <= {2{write_beat}} & {write_buf, ~write_buf};
      ctu_discard <= short_ctu | overrun;
    end
  end

  // WRITE PIPELINE
  ibc_clock_gate u_write_gate (
    .clk    (clk),
    .en     (write_beat),
    .test_en(scan_en),
    .gclk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= beat;
    write_data <= org_tdata;
  end

  // BANK PORTS
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      bank_we[m] = write_en[m / 2];
      bank_ce[m] = write_en[m / 2] | (rd_en & ({rd_buf, rd_par} == 2'(m)));
      bank_addr[m] = write_en[m / 2] ? write_addr : rd_addr;
      bank_wdata[m] = write_data[64 * (m % 2) +: 64];
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    read_sel <= {rd_buf, rd_par};
  end

  assign rd_data = bank_rdata[read_sel];

endmodule
