// Round-robin grant of ready bursts over the ten channels, one grant a cycle.
module vcap_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clock_on,
  input  logic       test_mode,
  input  logic       hold,
  input  logic [9:0] slot_ready,
  input  logic [2:0] outstanding,     // bursts granted and not yet answered
  output logic       grant_valid,
  output logic [3:0] grant_chan
);

  // REQUESTS
  // The packer sees a grant one cycle after it is made, so that channel's READY flag is stale
  // for one cycle and is masked.
  logic [9:0] request;
  logic       room;

  assign room = outstanding + 3'(grant_valid) < 3'd4;

  always_comb begin
    for (int c = 0; c < 10; c++) begin
      request[c] = slot_ready[c] && !(grant_valid && grant_chan == 4'(c)) && room && !hold;
    end
  end

  // ROUND ROBIN
  logic [3:0] last_grant;
  logic [9:0] after_last;
  logic [9:0] request_after;
  logic       pick_valid;
  logic [3:0] pick;

  always_comb begin
    for (int c = 0; c < 10; c++) begin
      after_last[c] = 4'(c) > last_grant;
    end
  end

  assign request_after = request & after_last;

  always_comb begin
    pick_valid = |request;
    pick = 4'd0;
    if (|request_after) begin
      for (int c = 9; c >= 0; c--) begin
        if (request_after[c]) begin
          pick = 4'(c);
        end
      end
    end else begin
      for (int c = 9; c >= 0; c--) begin
        if (request[c]) begin
          pick = 4'(c);
        end
      end
    end
  end

  // GRANT
  logic grant_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= pick_valid;
    end
  end

  // The enable comes through the packers' slot_ready and is the deepest gate enable of the
  // block. No earlier copy of it exists, since grant_valid is pick_valid one cycle late.
  vcap_clkgate u_grant_gate (
    .clk    (clk),
    .enable (pick_valid | clock_on),
    .test_en(test_mode),
    .gclk   (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_chan <= 4'd0;
      last_grant <= 4'd9;
    end else if (pick_valid) begin
      grant_chan <= pick;
      last_grant <= pick;
    end
  end

  within_limit: assert property (@(posedge clk) disable iff (!rst_n)
    !(pick_valid && 4'(outstanding) + 4'(grant_valid) >= 4'd4));

endmodule
