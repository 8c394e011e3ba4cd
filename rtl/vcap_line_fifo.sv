// Line FIFO of 512 words on one single-port SRAM, with reads taking priority over writes.
module vcap_line_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_on,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  output logic [9:0]  free,
  input  logic        rd_en,
  output logic [31:0] rd_data,
  output logic        not_empty,
  input  logic        bist_sel,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din
);

  localparam logic [9:0] DEPTH = 10'd512;

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        held_valid;     // previous cycle's write met a read and still waits
  logic [31:0] held_data;
  logic        macro_write;
  logic [9:0]  free_next;

  // PORT ARBITRATION
  // A waiting word always sits at write_pointer, so it needs no address of its own.
  assign macro_write = !rd_en && (held_valid || wr_en);

  vcap_sram_512x32 u_sram (
    .clk      (clk),
    .men      (rd_en || macro_write),
    .wen      (macro_write),
    .ren      (rd_en),
    .addr     (rd_en ? read_pointer : write_pointer),
    .din      (held_valid ? held_data : wr_data),
    .dout_q   (rd_data),
    .bist_sel (bist_sel),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  // POINTER GATE
  // held_valid shares the gate with the pointers, as one flop is too small for a gate of its own.
  logic pointer_clk;

  vcap_clkgate u_pointer_gate (
    .clk    (clk),
    .enable (wr_en | rd_en | held_valid | clock_on),
    .test_en(test_mode),
    .gclk   (pointer_clk)
  );

  // HOLDING REGISTER
  // held_data is wr_data one cycle late, which is exactly the word that waits whenever held_valid is set.
  always_ff @(posedge clk) begin
    held_data <= wr_data;
  end

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (rd_en) begin
      held_valid <= held_valid || wr_en;
    end else begin
      held_valid <= held_valid && wr_en;
    end
  end

  // POINTERS AND LEVEL
  assign free_next = free - {9'd0, wr_en} + {9'd0, rd_en};

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      free <= DEPTH;
      not_empty <= 1'b0;
    end else begin
      if (macro_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (rd_en) begin
        read_pointer <= read_pointer + 9'd1;
      end
      free <= free_next;
      not_empty <= free_next != DEPTH;
    end
  end

  // CHECKS
  // A word held through a second read would be overwritten, and the lane's fixed read latency relies on
  // reads never waiting, so a channel must not be read in two consecutive cycles while a write waits.
`ifndef SYNTHESIS
  // The checks wait for the first reset, because flops start random in simulation. The flag is kept
  // out of synthesis, where it would be a flop without a load.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      hold_one_cycle: assert (!(held_valid && rd_en));
      no_overflow: assert (!(wr_en && !rd_en && free == 10'd0));
      no_underflow: assert (!(rd_en && !not_empty));
    end
  end
`endif

endmodule
