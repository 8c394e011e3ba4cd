// Frozen and current register files side by side on the same inputs, outputs compared every cycle.
module regs_strobes_miter #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        req,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  input  logic        req_write,
  input  logic [19:0] coef_rdata,
  input  logic [9:0]  busy,
  input  logic [9:0]  st_drop,
  input  logic [9:0]  st_short,
  input  logic [9:0]  st_long,
  input  logic [9:0]  st_code_fixed,
  input  logic [9:0]  st_code_bad,
  input  logic [9:0]  irq_set,
  input  logic [9:0]  bresp_err_set,
  input  logic        stray_set
);

  localparam int OUT_BITS = 1 + 32 + 1 + 10 + 250 + 90 + 160 + 100 + 1 + 2 + 4 + 3 + 10 + 10;

  logic [OUT_BITS-1:0] frozen_out;
  logic [OUT_BITS-1:0] current_out;
  logic                started = 1'b0;

  // FROZEN
  vcap_regs_frozen #(.TAPS(TAPS)) u_frozen (
    .clk, .rst_n, .req, .req_addr, .req_wdata, .req_strb, .req_write,
    .ack          (frozen_out[0]),
    .resp_rdata   (frozen_out[32:1]),
    .resp_err     (frozen_out[33]),
    .ch_enable    (frozen_out[43:34]),
    .frame_base   (frozen_out[293:44]),
    .line_stride  (frozen_out[383:294]),
    .step         (frozen_out[543:384]),
    .out_width    (frozen_out[643:544]),
    .clock_on     (frozen_out[644]),
    .coef_we      (frozen_out[646:645]),
    .coef_phase   (frozen_out[650:647]),
    .coef_tap     (frozen_out[653:651]),
    .coef_wdata   (frozen_out[663:654]),
    .coef_rdata, .busy, .st_drop, .st_short, .st_long, .st_code_fixed, .st_code_bad,
    .irq_set, .bresp_err_set, .stray_set,
    .irq          (frozen_out[673:664])
  );

  // CURRENT
  vcap_regs #(.TAPS(TAPS)) u_current (
    .clk, .rst_n, .test_mode, .req, .req_addr, .req_wdata, .req_strb, .req_write,
    .ack          (current_out[0]),
    .resp_rdata   (current_out[32:1]),
    .resp_err     (current_out[33]),
    .ch_enable    (current_out[43:34]),
    .frame_base   (current_out[293:44]),
    .line_stride  (current_out[383:294]),
    .step         (current_out[543:384]),
    .out_width    (current_out[643:544]),
    .clock_on     (current_out[644]),
    .coef_we      (current_out[646:645]),
    .coef_phase   (current_out[650:647]),
    .coef_tap     (current_out[653:651]),
    .coef_wdata   (current_out[663:654]),
    .coef_rdata, .busy, .st_drop, .st_short, .st_long, .st_code_fixed, .st_code_bad,
    .irq_set, .bresp_err_set, .stray_set,
    .irq          (current_out[673:664])
  );

  // COMMON RESET
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // OUTPUTS
  always_comb begin
    outputs_equal: assert (frozen_out == current_out);
  end

endmodule

// The clock gate is held open. SBY steps every flop of a one-clock design in every cycle, so a gate
// could not close here anyway, and the gate enables are proven by the clock-gating equivalence proof.
module vcap_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
