// Original stream intake into the two ping-pong CTU buffers.
module ibc_org_in (
  input  logic             clk,
  input  logic             rst,
  input  logic             run,          // out of reset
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
  logic         ready_free;   // last cycle's write buffer is free after its release
  logic         ready_other;  // no whole CTU closed last cycle onto a full other buffer
  logic         taken;        // a beat was accepted in the previous cycle
  logic         taken_last;   // with org_tlast
  logic         write_buf;    // buffer of the next beat, before the beat taken
  logic [7:0]   beat;         // beats of the current CTU, before the beat taken
  logic         long_ctu;     // skipping beats up to the next tlast, before the beat taken
  logic         last_beat;
  logic         whole;
  logic         short_ctu;
  logic         overrun;
  logic         write_buf_now;
  logic [7:0]   beat_now;
  logic         long_now;
  logic         whole_due;    // a beat with org_tlast in this cycle completes a whole CTU
  logic [1:0]   close_due;    // per buffer, a beat with org_tlast in this cycle fills it
  logic         block_due;    // a beat with org_tlast in this cycle finds the other buffer full
  logic [1:0]   write_due;    // per buffer, a beat in this cycle would be written to it
  logic [1:0]   full_hold;
  logic [1:0]   full_next;
  logic         ready_other_next;
  logic [1:0]   write_en_next;
  logic [1:0]   full_kept;    // full flags after this cycle's release
  logic [1:0]   write_en;     // per buffer, the write of this cycle
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         write_clk;
  logic [1:0]   read_sel;

  // PORT REGISTERS
  // org_tvalid and org_tlast arrive late, so they are registered as they come and the beat
  // count, the long-CTU flag and the write buffer follow one cycle behind. Their values as of
  // this cycle are formed from those registers and the beat taken; the port only selects
  // among outcomes formed from them.
  assign ready = ready_free & ready_other;
  assign org_tready = ready & run;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= org_tvalid & ready;
    end
  end

  always_ff @(posedge clk) begin
    taken_last <= org_tlast;
  end

  // BEAT CLASSIFICATION
  assign last_beat = beat == 8'd255;
  assign whole = taken & ~long_ctu & last_beat & taken_last;
  assign short_ctu = taken & ~long_ctu & ~last_beat & taken_last;
  assign overrun = taken & ~long_ctu & last_beat & ~taken_last;

  assign write_buf_now = write_buf ^ whole;
  assign beat_now = !taken ? beat : taken_last ? 8'd0 : beat + 8'd1;
  assign long_now = !taken ? long_ctu : long_ctu ? ~taken_last : overrun;
  assign whole_due = !long_now && (taken ? !taken_last && beat == 8'd254 : last_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_buf <= 1'b0;
      beat <= 8'd0;
      long_ctu <= 1'b0;
      ctu_discard <= 1'b0;
    end else begin
      write_buf <= write_buf_now;
      beat <= beat_now;
      long_ctu <= long_now;
      ctu_discard <= short_ctu | overrun;
    end
  end

  // BUFFER STATE
  // A whole CTU fills the buffer being written and moves on to the other one. The ready is
  // split in two registers, so that the release, which comes late from the loader, stays off
  // the port's path: a release needs both buffers full, so it never meets an accepted beat, and
  // the buffer of an accepted beat stays free until the beat closes a CTU.
  assign full_kept = buf_full & ~release_buf;
  assign close_due = {2{~rst & ready & whole_due}} & {write_buf_now, ~write_buf_now};
  assign block_due = ~rst & ready & whole_due & buf_full[~write_buf_now];
  assign write_due = {2{~rst & ready & ~long_now}} & {write_buf_now, ~write_buf_now};
  assign full_hold = {2{~rst}} & full_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_free <= 1'b1;
    end else begin
      ready_free <= ~full_kept[write_buf_now];
    end
  end

  // PORT CELLS
  // Synthesis sees no input delays and would bury org_tvalid and org_tlast under the logic
  // that they share with the other terms, so the full flags, the write enables and the ready
  // of the other buffer have their last gate instantiated: the ports pass one cell, and every
  // other term, the reset included, is formed ahead from registers.
  for (genvar b = 0; b < 2; b++) begin : g_port
    AO31x2_ASAP7_75t_R u_full (
      .A1(org_tvalid),
      .A2(org_tlast),
      .A3(close_due[b]),
      .B (full_hold[b]),
      .Y (full_next[b])
    );

    AND2x2_ASAP7_75t_R u_write (
      .A(org_tvalid),
      .B(write_due[b]),
      .Y(write_en_next[b])
    );
  end

  NAND3x1_ASAP7_75t_R u_ready (
    .A(org_tvalid),
    .B(org_tlast),
    .C(block_due),
    .Y(ready_other_next)
  );

  always_ff @(posedge clk) begin
    ready_other <= ready_other_next;
    buf_full <= full_next;
    write_en <= write_en_next;
  end

  // WRITE PIPELINE
  // The gate is open whenever a beat may be written, so that org_tvalid stays off its enable.
  ibc_clock_gate u_write_gate (
    .clk    (clk),
    .en     (ready & ~long_now),
    .test_en(scan_en),
    .gclk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= beat_now;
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
