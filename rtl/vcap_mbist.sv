// March C- self test of the line FIFOs and burst buffers, one group of memories at a time.
module vcap_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clock_on,
  input  logic         test_mode,
  input  logic         mbist_en,
  output logic         done,
  output logic         fail,
  output logic [9:0]   fifo_sel,
  output logic [1:0]   buf_sel,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [8:0]   bist_addr,
  output logic [63:0]  bist_din,
  input  logic [319:0] fifo_dout,
  input  logic [127:0] buf_dout
);

  localparam logic [2:0] LAST_GROUP = 3'd6;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] SETTLE_EDGES = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  // SEQUENCE STATE
  state_t     state;
  logic [2:0] group;      // FIFO pairs 0 to 4, then burst buffers 0 and 1
  logic [2:0] element;    // March element 0 to 5
  logic [8:0] address;
  logic       second_op;  // write half of a read-write element

  logic       buffer_group;
  logic [8:0] top_address;
  logic       descending;
  logic       two_ops;
  logic       last_op;
  logic       last_address;
  logic       op_read;
  logic       op_data;

  // ISSUE AND COMPARE PIPELINE
  logic       data_q;
  logic [2:0] issue_group;
  logic       check_1;
  logic       check_2;
  logic       expect_1;
  logic       expect_2;
  logic [2:0] group_1;
  logic [2:0] group_2;
  logic       check_3;
  logic       expect_3;
  logic [2:0] group_3;
  logic [6:0] all_ones;   // per memory group, the registered read word was all ones
  logic [6:0] any_one;    // per memory group, it held a one
  logic       mismatch;

  // CLOCK GATE
  // The gate stays open for five edges after mbist_en falls. The sequence clears at the first edge,
  // and the compare pipeline holds still again after the fifth.
  logic [2:0] settle;
  logic       bist_clk;

  vcap_clkgate u_bist_gate (
    .clk    (clk),
    .enable (mbist_en | (settle != 3'd0) | clock_on),
    .test_en(test_mode),
    .gclk   (bist_clk)
  );

  // Loaded at reset as well, so the registers without reset reload from the cleared sequence.
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= SETTLE_EDGES;
    end else if (mbist_en) begin
      settle <= SETTLE_EDGES;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  // MARCH SEQUENCE
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. The data background
  // is solid, so the value of each operation follows from the element and the half alone.
  assign buffer_group = group[2] & (group[1] | group[0]);
  assign top_address = buffer_group ? 9'd255 : 9'd511;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign last_op = ~two_ops | second_op;
  assign last_address = descending ? (address == 9'd0) : (address == top_address);
  assign op_read = (element != 3'd0) & ~second_op;
  assign op_data = op_read ^ element[0];

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (!mbist_en) begin
      state <= IDLE;
      group <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          state <= RUN;
        end
        RUN: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? top_address : 9'd0;
            end else if (group != LAST_GROUP) begin
              group <= group + 3'd1;
              element <= '0;
              address <= '0;
            end else begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (~bist_ren & ~check_1 & ~check_2 & ~check_3) begin
            state <= FINISH;
          end
        end
        FINISH: begin
        end
      endcase
    end
  end

  // The results and the memory selects stay on the free clock. done and fail drive ports and keep
  // to the port registers' arrival, and the selects sit beside memories spread over the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (!mbist_en) begin
      done <= 1'b0;
    end else if ((state == DRAIN) & ~bist_ren & ~check_1 & ~check_2 & ~check_3) begin
      done <= 1'b1;
    end
  end

  // ISSUE
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ren <= 1'b0;
      bist_wen <= 1'b0;
    end else begin
      bist_ren <= (state == RUN) & mbist_en & op_read;
      bist_wen <= (state == RUN) & mbist_en & ~op_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_sel <= '0;
      buf_sel <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        fifo_sel[2*k] <= (state == RUN) & mbist_en & (group == 3'(k));
        fifo_sel[2*k+1] <= (state == RUN) & mbist_en & (group == 3'(k));
      end
      buf_sel[0] <= (state == RUN) & mbist_en & (group == 3'd5);
      buf_sel[1] <= (state == RUN) & mbist_en & (group == LAST_GROUP);
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_addr <= address;
    data_q <= op_data;
    issue_group <= group;
  end

  assign bist_din = {64{data_q}};

  // COMPARE
  // The wrapper registers DOUT in the cycle after the read. Each memory group's word is then
  // reduced to two bits in a register of its own, since the words come from across the die and
  // a single-cycle select and compare at the controller missed setup by 1.3 ns. Data is checked
  // three cycles after the read is issued, against the group that issued it.
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      check_3 <= 1'b0;
    end else begin
      check_1 <= bist_ren;
      check_2 <= check_1;
      check_3 <= check_2;
    end
  end

  always_ff @(posedge bist_clk) begin
    expect_1 <= data_q;
    expect_2 <= expect_1;
    expect_3 <= expect_2;
    group_1 <= issue_group;
    group_2 <= group_1;
    group_3 <= group_2;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      all_ones[k] <= &fifo_dout[64*k +: 64];
      any_one[k] <= |fifo_dout[64*k +: 64];
    end
    for (int k = 0; k < 2; k++) begin
      all_ones[5+k] <= &buf_dout[64*k +: 64];
      any_one[5+k] <= |buf_dout[64*k +: 64];
    end
  end

  assign mismatch = expect_3 ? ~all_ones[group_3] : any_one[group_3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if ((state == IDLE) & mbist_en) begin
      fail <= 1'b0;
    end else if (check_3 & mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
