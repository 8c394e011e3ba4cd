// Register file on core_clk, reached from the APB bridge over a four-phase handshake.
module vcap_regs #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         req,
  input  logic [9:0]   req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_strb,
  input  logic         req_write,
  output logic         ack,
  output logic [31:0]  resp_rdata,
  output logic         resp_err,
  output logic [9:0]   ch_enable,
  output logic [249:0] frame_base,
  output logic [89:0]  line_stride,
  output logic [159:0] step,
  output logic [99:0]  out_width,
  output logic         clock_on,
  output logic [1:0]   coef_we,
  output logic [3:0]   coef_phase,
  output logic [2:0]   coef_tap,
  output logic [9:0]   coef_wdata,
  input  logic [19:0]  coef_rdata,
  input  logic [9:0]   busy,
  input  logic [9:0]   st_drop,
  input  logic [9:0]   st_short,
  input  logic [9:0]   st_long,
  input  logic [9:0]   st_code_fixed,
  input  logic [9:0]   st_code_bad,
  input  logic [9:0]   irq_set,
  input  logic [9:0]   bresp_err_set,
  input  logic         stray_set,
  output logic [9:0]   irq
);

  localparam logic [31:0] ID_VALUE = 32'h5643_4150;
  localparam logic [8:0]  STRIDE_RESET = 9'd12;  // 0x600 in bits 15:7
  localparam logic [15:0] STEP_MIN = 16'h1000;
  localparam logic [15:0] STEP_MAX = 16'h8000;
  localparam logic [9:0]  WIDTH_MAX = 10'd720;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CHECK,
    WRITE,
    ACKNOWLEDGE
  } state_t;

  // HANDSHAKE STATE
  state_t      state;
  logic        req_sync;
  logic [1:0]  warm;   // synchronizer output valid since reset
  logic        armed;  // request seen low since reset
  logic [9:0]  addr;
  logic [31:0] wdata;
  logic [3:0]  strb;
  logic        write;
  logic [31:0] read_data;
  logic        error;

  // REGISTERS
  logic [9:0]       irq_status;
  logic [9:0]       irq_enable;
  logic [9:0]       bresp_error;
  logic             stray;
  logic [9:0]       busy_q;
  logic [1:0]       coef_we_q;

  // Each lane writes its half of the channel arrays on its own gated clocks. Verilator warns about
  // any variable written under two clocks, even when the bits are disjoint, so that warning is
  // switched off for these arrays.
  // verilator lint_off MULTIDRIVEN
  logic [9:0]       enable_q;
  logic [9:0][24:0] frame_base_q;
  logic [9:0][8:0]  line_stride_q;
  logic [9:0][15:0] step_q;
  logic [9:0][9:0]  out_width_q;
  logic [9:0][4:0]  ch_status;
  logic [9:0][15:0] ch_dropped;
  // verilator lint_on MULTIDRIVEN

  // DECODE
  logic        global_hit;
  logic [9:0]  channel_hit;
  logic        coef_hit;
  logic        coef_lane;
  logic        coef_tap_valid;
  logic [2:0]  offset;
  logic        mapped;
  logic [31:0] read_value;
  logic [9:0][31:0] channel_value;

  // WRITE CHECKS
  logic [31:0] byte_mask;
  logic [31:0] merged;
  logic [9:0]  clear;
  logic        clear_stray;
  logic        step_bad;
  logic        width_bad;
  logic        enable_bad;
  logic [1:0]  lane_active;
  logic        refused;
  logic        write_ok;

  // WRITE STROBES
  logic        clock_on_we;
  logic        irq_status_we;
  logic        irq_enable_we;
  logic        err_status_we;
  logic [9:0]  enable_we;
  logic [9:0]  frame_base_we;
  logic [9:0]  line_stride_we;
  logic [9:0]  step_we;
  logic [9:0]  out_width_we;
  logic [9:0]  ch_status_we;

  // REQUEST SYNCHRONIZER
  vcap_sync u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req),
    .q    (req_sync)
  );

  // A request that is already high when the core leaves reset belongs to an access that the
  // bridge fails, so it is never served. The synchronizer reads low for two cycles after reset,
  // and only a low seen after that arms the register file.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm <= 2'b00;
      armed <= 1'b0;
    end else begin
      warm <= {warm[0], 1'b1};
      if (warm[1] & ~req_sync) begin
        armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
    end else begin
      if (state == IDLE) begin
        if (req_sync & armed) begin
          state <= READ;
        end
      end else if (state == READ) begin
        state <= CHECK;
      end else if (state == CHECK) begin
        state <= WRITE;
      end else if (state == WRITE) begin
        state <= ACKNOWLEDGE;
        ack <= 1'b1;
      end else if (~req_sync) begin
        state <= IDLE;
        ack <= 1'b0;
      end
    end
  end

  // CAPTURED ACCESS
  logic access_clk;

  vcap_clkgate u_access_gate (
    .clk    (clk),
    .enable (((state == IDLE) & req_sync & armed) | clock_on),
    .test_en(test_mode),
    .gclk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if ((state == IDLE) & req_sync & armed) begin
      addr <= req_addr;
      wdata <= req_wdata;
      strb <= req_strb;
      write <= req_write;
    end
  end

  // ADDRESS DECODE
  assign offset = addr[2:0];
  assign global_hit = addr[9:3] == 7'd0;
  assign coef_hit = addr[9:8] == 2'b01;
  assign coef_lane = addr[7];
  assign coef_tap_valid = 32'(addr[2:0]) < TAPS;

  always_comb begin
    for (int n = 0; n < 10; n++) begin
      channel_hit[n] = addr[9:3] == 7'(n + 8);
    end
  end

  assign mapped = (global_hit & (offset != 3'd3)) | ((|channel_hit) & (offset != 3'd7)) | coef_hit;

  // READ MUX
  always_comb begin
    for (int n = 0; n < 10; n++) begin
      case (offset)
        3'd0: channel_value[n] = {31'd0, enable_q[n]};
        3'd1: channel_value[n] = {frame_base_q[n], 7'd0};
        3'd2: channel_value[n] = {16'd0, line_stride_q[n], 7'd0};
        3'd3: channel_value[n] = {16'd0, step_q[n]};
        3'd4: channel_value[n] = {22'd0, out_width_q[n]};
        3'd5: channel_value[n] = {27'd0, ch_status[n]};
        3'd6: channel_value[n] = {16'd0, ch_dropped[n]};
        default: channel_value[n] = 32'd0;
      endcase
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (global_hit) begin
      case (offset)
        3'd0: read_value = ID_VALUE;
        3'd1: read_value = 32'(TAPS);
        3'd2: read_value = {31'd0, clock_on};
        3'd4: read_value = {22'd0, irq_status};
        3'd5: read_value = {22'd0, irq_enable};
        3'd6: read_value = {15'd0, stray, 6'd0, bresp_error};
        3'd7: read_value = {22'd0, busy_q};
        default: read_value = 32'd0;
      endcase
    end
    for (int n = 0; n < 10; n++) begin
      read_value = read_value | (channel_value[n] & {32{channel_hit[n]}});
    end
    if (coef_hit & coef_tap_valid) begin
      read_value = {22'd0, coef_lane ? coef_rdata[19:10] : coef_rdata[9:0]};
    end
  end

  // RESPONSE
  // The check gate stays open through WRITE for the strobes to fall, so read_data must keep its
  // own load enable to hold there.
  logic check_clk;

  vcap_clkgate u_check_gate (
    .clk    (clk),
    .enable ((state == READ) | (state == CHECK) | (state == WRITE) | clock_on),
    .test_en(test_mode),
    .gclk   (check_clk)
  );

  // For a write, read_data takes the merged value in the check cycle, so the register update
  // in the next cycle starts from flops alone.
  always_ff @(posedge check_clk) begin
    if (state == READ) begin
      read_data <= read_value;
    end
    if ((state == CHECK) & write) begin
      read_data <= merged;
    end
    if (state == CHECK) begin
      error <= ~mapped | (write & refused);
    end
  end

  assign resp_rdata = read_data;
  assign resp_err = error;

  // WRITE CHECKS
  assign byte_mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  assign merged = (read_data & ~byte_mask) | (wdata & byte_mask);
  assign clear = wdata[9:0] & byte_mask[9:0];
  assign clear_stray = wdata[16] & strb[2];

  assign step_bad = (merged[15:0] < STEP_MIN) | (merged[15:0] > STEP_MAX);
  assign width_bad = merged[0] | (merged[9:0] == 10'd0) | (merged[9:0] > WIDTH_MAX);
  assign enable_bad = merged[0] & ~(|(channel_hit & enable_q)) & (|(channel_hit & busy_q));
  assign lane_active[0] = |(enable_q[4:0] | busy_q[4:0]);
  assign lane_active[1] = |(enable_q[9:5] | busy_q[9:5]);

  always_comb begin
    refused = 1'b0;
    if (|channel_hit) begin
      case (offset)
        3'd0: refused = enable_bad;
        3'd3: refused = step_bad;
        3'd4: refused = width_bad;
        default: refused = 1'b0;
      endcase
    end
    if (coef_hit) begin
      refused = lane_active[coef_lane];
    end
  end

  assign write_ok = (state == CHECK) & write & ~refused;

  // WRITE STROBES
  // Every writable register has its own enable, decided in the check cycle and registered like
  // read_data. Decoding the enables from addr in the write cycle and fanning them out over the
  // die missed setup at the slow corner.
  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_on_we <= 1'b0;
      irq_status_we <= 1'b0;
      irq_enable_we <= 1'b0;
      err_status_we <= 1'b0;
      enable_we <= '0;
      frame_base_we <= '0;
      line_stride_we <= '0;
      step_we <= '0;
      out_width_we <= '0;
      ch_status_we <= '0;
    end else begin
      clock_on_we <= write_ok & global_hit & (offset == 3'd2);
      irq_status_we <= write_ok & global_hit & (offset == 3'd4);
      irq_enable_we <= write_ok & global_hit & (offset == 3'd5);
      err_status_we <= write_ok & global_hit & (offset == 3'd6);
      enable_we <= {10{write_ok & (offset == 3'd0)}} & channel_hit;
      frame_base_we <= {10{write_ok & (offset == 3'd1)}} & channel_hit;
      line_stride_we <= {10{write_ok & (offset == 3'd2)}} & channel_hit;
      step_we <= {10{write_ok & (offset == 3'd3)}} & channel_hit;
      out_width_we <= {10{write_ok & (offset == 3'd4)}} & channel_hit;
      ch_status_we <= {10{write_ok & (offset == 3'd5)}} & channel_hit;
    end
  end

  // GLOBAL REGISTERS
  // irq drives its port straight from its flops and stays on the free clock with the other port
  // registers. clock_on opens every functional gate of the block and is left ungated.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_on <= 1'b0;
      busy_q <= '0;
      irq <= '0;
    end else begin
      if (clock_on_we) begin
        clock_on <= read_data[0];
      end
      busy_q <= busy;
      irq <= irq_status & irq_enable;
    end
  end

  // INTERRUPT AND ERROR REGISTERS
  logic interrupt_event;
  logic interrupt_clk;

  assign interrupt_event = irq_enable_we | irq_status_we | err_status_we | (|irq_set) | (|bresp_err_set) | stray_set;

  vcap_clkgate u_interrupt_gate (
    .clk    (clk),
    .enable (interrupt_event | clock_on),
    .test_en(test_mode),
    .gclk   (interrupt_clk)
  );

  always_ff @(posedge interrupt_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
      irq_status <= '0;
      bresp_error <= '0;
      stray <= 1'b0;
    end else begin
      if (irq_enable_we) begin
        irq_enable <= read_data[9:0];
      end
      if (irq_status_we) begin
        irq_status <= (irq_status & ~clear[9:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (err_status_we) begin
        bresp_error <= (bresp_error & ~clear[9:0]) | bresp_err_set;
        stray <= (stray & ~clear_stray) | stray_set;
      end else begin
        bresp_error <= bresp_error | bresp_err_set;
        stray <= stray | stray_set;
      end
    end
  end

  // CHANNEL REGISTERS
  // Each lane has its own gates for the address registers (read by the packer), the scale
  // registers (read by the lane) and the status registers.
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic address_clk;
    logic scale_clk;
    logic status_event;
    logic status_clk;

    vcap_clkgate u_address_gate (
      .clk    (clk),
      .enable ((|frame_base_we[5*l +: 5]) | (|line_stride_we[5*l +: 5]) | clock_on),
      .test_en(test_mode),
      .gclk   (address_clk)
    );

    vcap_clkgate u_scale_gate (
      .clk    (clk),
      .enable ((|step_we[5*l +: 5]) | (|out_width_we[5*l +: 5]) | (|enable_we[5*l +: 5]) | clock_on),
      .test_en(test_mode),
      .gclk   (scale_clk)
    );

    assign status_event = |(ch_status_we[5*l +: 5] | st_drop[5*l +: 5] | st_short[5*l +: 5] | st_long[5*l +: 5]
                            | st_code_fixed[5*l +: 5] | st_code_bad[5*l +: 5]);

    vcap_clkgate u_status_gate (
      .clk    (clk),
      .enable (status_event | clock_on),
      .test_en(test_mode),
      .gclk   (status_clk)
    );

    for (genvar n = 5 * l; n < 5 * l + 5; n++) begin : g_channel
      always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
          frame_base_q[n] <= '0;
          line_stride_q[n] <= STRIDE_RESET;
        end else begin
          if (frame_base_we[n]) begin
            frame_base_q[n] <= read_data[31:7];
          end
          if (line_stride_we[n]) begin
            line_stride_q[n] <= read_data[15:7];
          end
        end
      end

      always_ff @(posedge scale_clk or negedge rst_n) begin
        if (!rst_n) begin
          enable_q[n] <= 1'b0;
          step_q[n] <= STEP_MIN;
          out_width_q[n] <= WIDTH_MAX;
        end else begin
          if (enable_we[n]) begin
            enable_q[n] <= read_data[0];
          end
          if (step_we[n]) begin
            step_q[n] <= read_data[15:0];
          end
          if (out_width_we[n]) begin
            out_width_q[n] <= read_data[9:0];
          end
        end
      end

      always_ff @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
          ch_status[n] <= '0;
          ch_dropped[n] <= '0;
        end else begin
          if (ch_status_we[n]) begin
            ch_status[n] <= (ch_status[n] & ~clear[4:0]) | {st_code_bad[n], st_code_fixed[n], st_long[n], st_short[n], st_drop[n]};
          end else begin
            ch_status[n] <= ch_status[n] | {st_code_bad[n], st_code_fixed[n], st_long[n], st_short[n], st_drop[n]};
          end
          if (st_drop[n] & ~(&ch_dropped[n])) begin
            ch_dropped[n] <= ch_dropped[n] + 16'd1;
          end
        end
      end
    end
  end

  // COEFFICIENT WRITE PORT
  // The bank lives in the lane: the enable is decided with the checks and the data is read_data.
  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_we_q <= '0;
    end else begin
      coef_we_q[0] <= write_ok & coef_hit & coef_tap_valid & ~coef_lane;
      coef_we_q[1] <= write_ok & coef_hit & coef_tap_valid & coef_lane;
    end
  end

  // OUTPUTS
  assign ch_enable = enable_q;
  assign frame_base = frame_base_q;
  assign line_stride = line_stride_q;
  assign step = step_q;
  assign out_width = out_width_q;
  assign coef_we = coef_we_q;
  assign coef_wdata = read_data[9:0];
  assign coef_phase = addr[6:3];
  assign coef_tap = addr[2:0];

endmodule
