// Line FIFO of 512 words on one single-port SRAM, with reads taking priority over writes.
module vcap_line_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_on,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic        wr_pad,
  input  logic [31:0] wr_data,
  output logic [9:0]  free,
  input  logic        rd_en,
  input  logic        rd_last,
  output logic [31:0] rd_data,
  output logic        not_empty,
  input  logic        bist_sel,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din
);

  localparam logic [9:0]  DEPTH = 10'd512;
  localparam int          RUNS = 2;
  localparam logic [31:0] BLACK = 32'h1080_1080;

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        held_valid;     // previous cycle's write met a read and still waits
  logic [31:0] held_data;
  logic        macro_write;
  logic [9:0]  free_next;
  logic [31:0] macro_data;

  // PADDING RUNS
  // Padding words are not stored, so that they take no room that admission counts. The first padding
  // word of a line opens a run at the address where it would have been stored, and reads at that
  // address give black until the lane reads the last word of the line (rd_last). A run is reached only
  // once its header has been read, since the header is stored ahead of it. With both entries taken, a
  // further line's padding is stored as ordinary words. Entry 0 is the older run.
  logic [RUNS-1:0]      run_valid;
  logic [RUNS-1:0][8:0] run_address;
  logic                 run_open;          // the last run's line is still being padded
  logic [RUNS-1:0]      run_new;
  logic [RUNS-1:0]      valid_next;
  logic [RUNS-1:0][8:0] address_next;
  logic                 pad_start;
  logic                 pad_take;
  logic                 store;
  logic                 pad_hit;
  logic                 pad_read;
  logic                 sram_read;
  logic                 open_next;
  logic                 run_done;

  assign pad_start = wr_en && wr_pad && !run_open && !run_valid[RUNS-1];
  assign pad_take = pad_start || (wr_en && wr_pad && run_open);
  assign store = wr_en && !pad_take;
  assign open_next = pad_take || (run_open && !store);
  assign pad_hit = run_valid[0] && read_pointer == run_address[0];
  assign pad_read = rd_en && pad_hit;
  assign sram_read = rd_en && !pad_hit;
  assign run_done = pad_read && rd_last;

  for (genvar entry = 0; entry < RUNS; entry++) begin : g_run
    if (entry == 0) begin : g_head
      assign run_new[entry] = pad_start && !run_valid[entry];
    end else begin : g_later
      assign run_new[entry] = pad_start && !run_valid[entry] && run_valid[entry - 1];
    end

    assign valid_next[entry] = run_valid[entry] || run_new[entry];
    assign address_next[entry] = run_new[entry] ? write_pointer + {8'd0, held_valid} : run_address[entry];
  end

  logic       head_valid_next;
  logic [8:0] head_address_next;
  logic [8:0] read_pointer_next;
  logic       pad_ready_next;

  assign head_valid_next = run_done ? valid_next[1] : valid_next[0];
  assign head_address_next = run_done ? address_next[1] : address_next[0];
  assign read_pointer_next = read_pointer + {8'd0, sram_read};
  assign pad_ready_next = head_valid_next && read_pointer_next == head_address_next;

  // PORT ARBITRATION
  // A waiting word always sits at write_pointer, so it needs no address of its own.
  assign macro_write = !sram_read && (held_valid || store);

  vcap_sram_512x32 u_sram (
    .clk      (clk),
    .men      (sram_read || macro_write),
    .wen      (macro_write),
    .ren      (sram_read),
    .addr     (sram_read ? read_pointer : write_pointer),
    .din      (held_valid ? held_data : wr_data),
    .dout_q   (macro_data),
    .bist_sel (bist_sel),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  // POINTER GATE
  // held_valid and the padding runs change only with a read or a write, so they share the pointers' gate.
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
    end else if (sram_read) begin
      held_valid <= held_valid || store;
    end else begin
      held_valid <= held_valid && store;
    end
  end

  // POINTERS AND LEVEL
  // free counts stored words only, and not_empty also covers a run that the lane has reached.
  assign free_next = free - {9'd0, store} + {9'd0, sram_read};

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
      read_pointer <= read_pointer_next;
      free <= free_next;
      not_empty <= free_next != DEPTH || pad_ready_next;
    end
  end

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= '0;
      run_address <= '0;
      run_open <= 1'b0;
    end else begin
      if (run_done) begin
        run_valid <= {1'b0, valid_next[RUNS-1:1]};
        run_address <= {9'd0, address_next[RUNS-1:1]};
      end else begin
        run_valid <= valid_next;
        run_address <= address_next;
      end
      run_open <= open_next;
    end
  end

  // READ DATA
  // A padding word leaves two cycles after its read, when a stored word would, in place of the macro's data.
  logic pad_pending;
  logic pad_word;

  always_ff @(posedge clk) begin
    pad_pending <= pad_read;
    pad_word <= pad_pending;
  end

  assign rd_data = pad_word ? BLACK : macro_data;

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
      hold_one_cycle: assert (!(held_valid && sram_read));
      no_overflow: assert (!(store && !sram_read && free == 10'd0));
      no_underflow: assert (!(rd_en && !not_empty));
    end
  end
`endif

endmodule
