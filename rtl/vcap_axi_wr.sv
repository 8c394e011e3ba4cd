// AXI4 write master: address and data of granted bursts, responses and frame-done.
module vcap_axi_wr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clock_on,
  input  logic         test_mode,

  // AXI4 write port
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [63:0]  axi_wdata,
  output logic [7:0]   axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // arbiter
  input  logic         grant_valid,
  input  logic [3:0]   grant_chan,
  output logic [2:0]   outstanding,

  // packers, lane l at the l-th field
  input  logic [1:0]   grant_slot,
  input  logic [49:0]  grant_addr,
  input  logic [7:0]   grant_len,
  input  logic [1:0]   grant_half,
  input  logic [1:0]   grant_tag,
  input  logic [9:0]   tag_now,
  output logic [1:0]   rd_req,
  output logic [7:0]   rd_addr,
  output logic         rd_last,
  input  logic [1:0]   rd_ack,
  input  logic [127:0] rd_data,

  // registers
  output logic [9:0]   irq_set,
  output logic [9:0]   bresp_err_set,
  output logic         stray_set,
  output logic [9:0]   busy
);

  // GRANTED BURST
  logic        grant_lane;
  logic [2:0]  grant_local;
  logic        desc_slot;
  logic [24:0] desc_addr;
  logic [3:0]  desc_len;
  logic        desc_half;
  logic        desc_tag;

  assign grant_lane = grant_chan >= 4'd5;
  assign grant_local = grant_lane ? 3'(grant_chan - 4'd5) : grant_chan[2:0];
  assign desc_slot = grant_slot[grant_lane];
  assign desc_addr = grant_lane ? grant_addr[49:25] : grant_addr[24:0];
  assign desc_len = grant_lane ? grant_len[7:4] : grant_len[3:0];
  assign desc_half = grant_half[grant_lane];
  assign desc_tag = grant_tag[grant_lane];

  // AW QUEUE
  // A shift register, so that the entry at the head drives the port straight from its flops.
  logic [2:0]      aw_count;
  logic [3:0]      aw_head_id;
  logic [24:0]     aw_head_addr;
  logic [3:0]      aw_head_len;
  logic [3:1][3:0] aw_id;
  logic [3:1][24:0] aw_addr;
  logic [3:1][3:0] aw_len;
  logic            aw_pop;
  logic [2:0]      aw_count_d;
  logic            aw_fire;
  logic [3:0]      aw_fire_id;
  logic            aw_queue_update;
  logic            aw_queue_clk;

  assign aw_pop = axi_awvalid && axi_awready;
  assign aw_count_d = aw_count + 3'(grant_valid) - 3'(aw_pop);

  // The head entry and axi_awvalid are port registers. They stay on clk, so that the whole AW
  // channel launches at the port registers' arrival and no gated branch moves it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      aw_head_id <= 4'd0;
      aw_head_addr <= 25'd0;
      aw_head_len <= 4'd0;
      aw_fire <= 1'b0;
      aw_fire_id <= 4'd0;
    end else begin
      axi_awvalid <= aw_count_d != 3'd0;
      aw_fire <= aw_pop;
      aw_fire_id <= aw_head_id;
      if (aw_pop) begin
        if (grant_valid && aw_count == 3'd1) begin
          aw_head_id <= grant_chan;
          aw_head_addr <= desc_addr;
          aw_head_len <= desc_len;
        end else begin
          aw_head_id <= aw_id[1];
          aw_head_addr <= aw_addr[1];
          aw_head_len <= aw_len[1];
        end
      end else if (grant_valid && aw_count == 3'd0) begin
        aw_head_id <= grant_chan;
        aw_head_addr <= desc_addr;
        aw_head_len <= desc_len;
      end
    end
  end

  assign aw_queue_update = grant_valid | axi_awvalid;

  vcap_clkgate u_aw_queue_gate (
    .clk    (clk),
    .enable (aw_queue_update | clock_on),
    .test_en(test_mode),
    .gclk   (aw_queue_clk)
  );

  always_ff @(posedge aw_queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_count <= 3'd0;
      aw_id <= '0;
      aw_addr <= '0;
      aw_len <= '0;
    end else begin
      aw_count <= aw_count_d;
      for (int i = 1; i < 4; i++) begin
        if (aw_pop) begin
          if (grant_valid && 3'(i) == aw_count - 3'd1) begin
            aw_id[i] <= grant_chan;
            aw_addr[i] <= desc_addr;
            aw_len[i] <= desc_len;
          end else if (i < 3) begin
            aw_id[i] <= aw_id[i+1];
            aw_addr[i] <= aw_addr[i+1];
            aw_len[i] <= aw_len[i+1];
          end
        end else if (grant_valid && 3'(i) == aw_count) begin
          aw_id[i] <= grant_chan;
          aw_addr[i] <= desc_addr;
          aw_len[i] <= desc_len;
        end
      end
    end
  end

  assign axi_awid = aw_head_id;
  assign axi_awaddr = {aw_head_addr, 7'd0};
  assign axi_awlen = {4'd0, aw_head_len};
  assign axi_awsize = 3'd3;
  assign axi_awburst = 2'd1;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'd0;
  assign axi_awprot = 3'd0;

  // W QUEUE
  // Reads of a burst start as soon as it is granted, without waiting for its address handshake,
  // because a slave may hold AWREADY until it sees WVALID.
  logic [2:0]      wq_count;
  logic [3:0]      wq_lane;
  logic [3:0][2:0] wq_chan;
  logic [3:0]      wq_slot;
  logic [3:0][3:0] wq_len;
  logic [3:0]      wq_half;
  logic [3:0]      read_beat;
  logic            read_valid;
  logic            read_accept;
  logic            read_done;
  logic [2:0]      in_flight;
  logic [1:0]      fifo_count;
  logic [2:0]      stage_valid;
  logic [2:0]      stage_lane;
  logic [2:0]      stage_last;
  logic [2:0]      stage_half;
  logic            w_queue_update;
  logic            w_queue_clk;

  // Reads in flight and beats held never exceed the output register and the two-entry FIFO.
  assign in_flight = 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]);
  assign read_valid = wq_count != 3'd0 && in_flight + 3'(fifo_count) + 3'(axi_wvalid) < 3'd3;
  assign rd_req[0] = read_valid && !wq_lane[0];
  assign rd_req[1] = read_valid && wq_lane[0];
  assign rd_addr = {wq_chan[0], wq_slot[0], read_beat};
  assign rd_last = read_beat == wq_len[0];
  assign read_accept = |(rd_ack & rd_req);
  assign read_done = read_accept && rd_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_beat <= 4'd0;
    end else if (read_accept) begin
      read_beat <= rd_last ? 4'd0 : read_beat + 4'd1;
    end
  end

  // The gate opens on the last beat of any queued burst rather than on read_done, because rd_ack
  // is a deep path from the packers. read_done also needs wq_count != 0, so this term covers it.
  assign w_queue_update = grant_valid | (rd_last & (wq_count != 3'd0));

  vcap_clkgate u_w_queue_gate (
    .clk    (clk),
    .enable (w_queue_update | clock_on),
    .test_en(test_mode),
    .gclk   (w_queue_clk)
  );

  always_ff @(posedge w_queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_count <= 3'd0;
      wq_lane <= '0;
      wq_chan <= '0;
      wq_slot <= '0;
      wq_len <= '0;
      wq_half <= '0;
    end else begin
      wq_count <= wq_count + 3'(grant_valid) - 3'(read_done);
      for (int i = 0; i < 4; i++) begin
        if (read_done) begin
          if (grant_valid && 3'(i) == wq_count - 3'd1) begin
            wq_lane[i] <= grant_lane;
            wq_chan[i] <= grant_local;
            wq_slot[i] <= desc_slot;
            wq_len[i] <= desc_len;
            wq_half[i] <= desc_half;
          end else if (i < 3) begin
            wq_lane[i] <= wq_lane[i+1];
            wq_chan[i] <= wq_chan[i+1];
            wq_slot[i] <= wq_slot[i+1];
            wq_len[i] <= wq_len[i+1];
            wq_half[i] <= wq_half[i+1];
          end
        end else if (grant_valid && 3'(i) == wq_count) begin
          wq_lane[i] <= grant_lane;
          wq_chan[i] <= grant_local;
          wq_slot[i] <= desc_slot;
          wq_len[i] <= desc_len;
          wq_half[i] <= desc_half;
        end
      end
    end
  end

  // READ PIPELINE
  // An accepted read is at the macro pins in the next cycle, and its data is in the packer's
  // DOUT register two cycles after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_lane <= '0;
      stage_last <= '0;
      stage_half <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], read_accept};
      stage_lane <= {stage_lane[1:0], wq_lane[0]};
      stage_last <= {stage_last[1:0], rd_last};
      stage_half <= {stage_half[1:0], wq_half[0] && rd_last};
    end
  end

  // W OUTPUT REGISTER AND FIFO
  logic        arrive;
  logic [63:0] arrive_data;
  logic        w_pop;
  logic        out_load;
  logic [1:0][63:0] fifo_data;
  logic [1:0]  fifo_last;
  logic [1:0]  fifo_half;
  logic        w_upper;

  assign arrive = stage_valid[2];
  assign arrive_data = stage_lane[2] ? rd_data[127:64] : rd_data[63:0];
  assign w_pop = axi_wvalid && axi_wready;
  assign out_load = !axi_wvalid || w_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wdata <= '0;
      axi_wlast <= 1'b0;
      w_upper <= 1'b0;
      fifo_count <= 2'd0;
      fifo_data <= '0;
      fifo_last <= '0;
      fifo_half <= '0;
    end else begin
      if (out_load) begin
        if (fifo_count != 2'd0) begin
          axi_wvalid <= 1'b1;
          axi_wdata <= fifo_data[0];
          axi_wlast <= fifo_last[0];
          w_upper <= !fifo_half[0];
          fifo_data[0] <= fifo_data[1];
          fifo_last[0] <= fifo_last[1];
          fifo_half[0] <= fifo_half[1];
          if (arrive) begin
            fifo_data[fifo_count[1]] <= arrive_data;
            fifo_last[fifo_count[1]] <= stage_last[2];
            fifo_half[fifo_count[1]] <= stage_half[2];
          end else begin
            fifo_count <= fifo_count - 2'd1;
          end
        end else begin
          axi_wvalid <= arrive;
          axi_wdata <= arrive_data;
          axi_wlast <= stage_last[2];
          w_upper <= !stage_half[2];
        end
      end else if (arrive) begin
        fifo_data[fifo_count[0]] <= arrive_data;
        fifo_last[fifo_count[0]] <= stage_last[2];
        fifo_half[fifo_count[0]] <= stage_half[2];
        fifo_count <= fifo_count + 2'd1;
      end
    end
  end

  assign axi_wstrb = {{4{w_upper}}, 4'hF};

  // RESPONSES
  logic       b_valid;
  logic [3:0] b_id;
  logic       b_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      b_valid <= 1'b0;
      b_id <= 4'd0;
      b_error <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_valid <= axi_bvalid && axi_bready;
      b_id <= axi_bid;
      b_error <= axi_bresp[1];
    end
  end

  // OUTSTANDING BURSTS AND FRAME-DONE
  // granted counts from grant to response and sets the tag's place in the response order.
  // sent counts from the address handshake, so that a response with no address outstanding
  // is found to be stray.
  logic [9:0][2:0] granted;
  logic [9:0][2:0] sent;
  logic [9:0][3:0] irq_after;     // bit k: frame done at the (k+1)-th next response
  logic            stray;
  logic            answered;
  logic            count_update;
  logic            count_clk;

  assign stray = b_valid && (b_id > 4'd9 || sent[b_id] == 3'd0);
  assign answered = b_valid && !stray;

  // The status pulses hold the gate open for the cycle after they are set, so that they fall back
  // to zero. b_valid stands in for answered and stray, which are too deep for an enable.
  assign count_update = grant_valid | aw_fire | b_valid | (|tag_now)
                        | (|irq_set) | (|bresp_err_set) | stray_set;

  vcap_clkgate u_count_gate (
    .clk    (clk),
    .enable (count_update | clock_on),
    .test_en(test_mode),
    .gclk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= '0;
      sent <= '0;
      irq_after <= '0;
      outstanding <= 3'd0;
      irq_set <= '0;
      bresp_err_set <= '0;
      stray_set <= 1'b0;
    end else begin
      outstanding <= outstanding + 3'(grant_valid) - 3'(answered);
      stray_set <= stray;
      for (int c = 0; c < 10; c++) begin
        logic       granted_here;
        logic       answered_here;
        logic       tag;
        logic [2:0] count;
        logic [3:0] shifted;

        granted_here = grant_valid && grant_chan == 4'(c);
        answered_here = answered && b_id == 4'(c);
        tag = tag_now[c] || (granted_here && desc_tag);
        count = granted[c] + 3'(granted_here) - 3'(answered_here);
        shifted = answered_here ? {1'b0, irq_after[c][3:1]} : irq_after[c];

        granted[c] <= count;
        sent[c] <= sent[c] + 3'(aw_fire && aw_fire_id == 4'(c)) - 3'(answered_here);
        irq_set[c] <= (answered_here && irq_after[c][0]) || (tag && count == 3'd0);
        bresp_err_set[c] <= answered_here && b_error;
        if (tag && count != 3'd0) begin
          irq_after[c] <= shifted | (4'd1 << (count - 3'd1));
        end else begin
          irq_after[c] <= shifted;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 10; c++) begin
      busy[c] = granted[c] != 3'd0 || irq_set[c];
    end
  end

  // ASSERTIONS
  // Both queues are loaded at grant, so their younger entries must name the same bursts in the
  // same order. That is W data in address order.
  logic            queues_agree;
  logic [3:0][3:0] aw_queue_id;
  logic [3:0][3:0] aw_queue_len;

  assign aw_queue_id = {aw_id, aw_head_id};
  assign aw_queue_len = {aw_len, aw_head_len};

  always_comb begin
    queues_agree = 1'b1;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] a;
      logic [1:0] w;

      a = 2'(aw_count - 3'(k) - 3'd1);
      w = 2'(wq_count - 3'(k) - 3'd1);
      if (3'(k) < aw_count && 3'(k) < wq_count) begin
        if (aw_queue_id[a] != 4'(wq_chan[w]) + (wq_lane[w] ? 4'd5 : 4'd0)
            || aw_queue_len[a] != wq_len[w]) begin
          queues_agree = 1'b0;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Flops start random in simulation, so the checks wait until a reset has been seen. The flag
  // stays out of synthesis, where it would be a flop without a load.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  outstanding_limit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    outstanding <= 3'd4 && aw_count <= outstanding && wq_count <= outstanding);
  w_fifo_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(arrive && !out_load && fifo_count == 2'd2));
  w_in_aw_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) queues_agree);
`endif

endmodule
