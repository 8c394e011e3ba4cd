// Round-robin issue of FIFO reads and flush slots over the five channels of a lane.
module vcap_lane_sched (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slot_start,
  input  logic       hold,
  input  logic [4:0] fifo_not_empty,
  input  logic [4:0] pk_space,
  input  logic [4:0] flush_need,
  input  logic [4:0] line_active,
  input  logic [4:0] last_word,
  output logic [4:0] fifo_rd_en,
  output logic [4:0] fifo_rd_last,
  output logic       issue_valid,
  output logic [2:0] issue_chan,
  output logic [4:0] busy
);

  logic [5:0][4:0] issued;       // grants of the last six slots, newest first
  logic [4:0]      last_grant;

  // ELIGIBILITY
  // A channel waits four slots between issues, which is when its context write-back after L3 has landed.
  logic [4:0] recent;
  logic [4:0] eligible;

  assign recent = issued[0] | issued[1] | issued[2];
  assign eligible = {5{slot_start && !hold}} & ~recent & pk_space & (flush_need | fifo_not_empty);

  // ROUND ROBIN
  logic [4:0] above;
  logic [4:0] eligible_above;
  logic [4:0] grant;

  assign above = ~(last_grant - 5'd1) & ~last_grant;
  assign eligible_above = eligible & above;

  always_comb begin
    if (eligible_above != 5'd0) begin
      grant = eligible_above & (~eligible_above + 5'd1);
    end else begin
      grant = eligible & (~eligible + 5'd1);
    end
  end

  // ISSUE
  logic [2:0] grant_chan;

  always_comb begin
    grant_chan = 3'd0;
    for (int c = 0; c < 5; c++) begin
      if (grant[c]) begin
        grant_chan = 3'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_rd_en <= 5'd0;
      fifo_rd_last <= 5'd0;
      issue_valid <= 1'b0;
      issue_chan <= 3'd0;
      last_grant <= 5'd0;
      issued <= '0;
    end else begin
      fifo_rd_en <= grant & ~flush_need;
      fifo_rd_last <= grant & last_word;
      issue_valid <= grant != 5'd0;
      issue_chan <= grant_chan;
      if (grant != 5'd0) begin
        last_grant <= grant;
      end
      if (slot_start) begin
        issued <= {issued[4:0], grant};
      end
    end
  end

  // BUSY
  // Six slots cover an issue until its line-end item has left the lane.
  assign busy = line_active | issued[0] | issued[1] | issued[2] | issued[3] | issued[4] | issued[5];

endmodule
