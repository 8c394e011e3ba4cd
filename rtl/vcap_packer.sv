// Packer of one lane: output pairs into 64-bit beats in two 16-beat slots per channel.
module vcap_packer #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clock_on,
  input  logic         test_mode,

  // lane items
  input  logic         lane_valid,
  input  logic [2:0]   lane_chan,
  input  logic [1:0]   lane_kind,
  input  logic [31:0]  lane_data,
  output logic [4:0]   pk_space,

  input  logic [124:0] frame_base,     // channel c at [25c+:25], address bits 31:7
  input  logic [44:0]  line_stride,    // channel c at [9c+:9], bits 15:7

  // arbiter and AXI master
  output logic [4:0]   slot_ready,
  input  logic         grant_valid,
  input  logic [3:0]   grant_chan,
  output logic         grant_slot,
  output logic [24:0]  grant_addr,
  output logic [3:0]   grant_len,
  output logic         grant_half,
  output logic         grant_tag,
  output logic [4:0]   tag_now,
  input  logic         rd_req,
  input  logic [7:0]   rd_addr,        // {channel, slot, beat}
  input  logic         rd_last,
  output logic         rd_ack,
  output logic [63:0]  rd_data,

  input  logic         bist_sel,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_din,

  output logic [4:0]   busy
);

  // LANE ITEM REGISTER
  // Items are registered on arrival, because decoding them straight from the lane's
  // output registers into the slot and space logic did not meet the period after placement.
  // The channel and the kind are registered one-hot, so that no decode lies behind the register.
  logic [4:0]  item_here;
  logic        item_word;
  logic        item_start;
  logic        item_end;
  logic        item_frame;
  logic [2:0]  lane_chan_q;
  logic [31:0] lane_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_here <= '0;
      item_word <= 1'b0;
      item_start <= 1'b0;
      item_end <= 1'b0;
      item_frame <= 1'b0;
    end else begin
      for (int c = 0; c < 5; c++) begin
        item_here[c] <= lane_valid && lane_chan == 3'(c);
      end
      item_word <= lane_valid && lane_kind == 2'd0;
      item_start <= lane_valid && lane_kind == 2'd1;
      item_end <= lane_valid && lane_kind == 2'd2;
      item_frame <= lane_valid && lane_kind == 2'd3;
    end
  end

  logic item_clk;

  vcap_clkgate u_item_gate (
    .clk    (clk),
    .enable (lane_valid || clock_on),
    .test_en(test_mode),
    .gclk   (item_clk)
  );

  always_ff @(posedge item_clk) begin
    if (lane_valid) begin
      lane_chan_q <= lane_chan;
      lane_data_q <= lane_data;
    end
  end


  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] READY   = 2'd2;
  localparam logic [1:0] SENDING = 2'd3;

  // CHANNEL STATE
  // Each channel writes its bits of these vectors on its slot clock, which Verilator reports as
  // mixed clocking. The vectors are kept whole so that the flop names match the power and scan reports.
  /* verilator lint_off MULTIDRIVEN */
  logic [4:0]       part_valid;
  logic [4:0]       hold_valid;
  logic [4:0]       hold_last;        // held beat is a half beat that ends its burst
  logic [4:0]       wr_slot;
  logic [4:0]       rd_slot;
  logic [4:0][3:0]  beats;
  logic [4:0][1:0]  slot_state [2];
  logic [4:0][3:0]  slot_len [2];
  logic [4:0]       slot_half [2];
  logic [4:0]       slot_tag [2];
  logic [4:0]       tag_now_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [4:0]       space_q;

  logic [4:0][31:0] part_word;
  logic [4:0][31:0] hold_word;
  logic [4:0][24:0] slot_addr [2];
  logic [4:0][24:0] base_shadow;
  logic [4:0][8:0]  stride_shadow;

  // LINE START STAGE
  logic        line_valid;
  logic [2:0]  line_chan;
  logic [11:0] line_number;          // frame line 2k + F
  logic [24:0] line_base;
  logic [8:0]  line_step;
  logic [20:0] line_offset;
  logic        addr_valid;
  logic [2:0]  addr_chan;
  logic [24:0] addr_base;
  logic [20:0] addr_offset;
  logic        load_valid;
  logic [2:0]  load_chan;
  logic [24:0] load_addr;

  // BUFFER PORT REGISTER
  logic        port_men;
  logic        port_wen;
  logic        port_ren;
  logic [7:0]  port_addr;
  logic [63:0] port_din;

  // GRANT DECODE
  logic       grant_here;
  logic [2:0] grant_local;

  assign grant_here = grant_valid && (grant_chan >= 4'd5) == (LANE == 1);
  assign grant_local = (LANE == 1) ? 3'(grant_chan - 4'd5) : grant_chan[2:0];
  assign grant_slot = rd_slot[grant_local];

  assign grant_addr = slot_addr[grant_slot][grant_local];
  assign grant_len = slot_len[grant_slot][grant_local];
  assign grant_half = slot_half[grant_slot][grant_local];
  assign grant_tag = slot_tag[grant_slot][grant_local];

  // ITEM DECODE
  logic            item_sof;
  logic [4:0]      item_write;
  logic [4:0]      item_hold;
  logic [4:0]      item_close;
  logic [4:0][3:0] item_len;
  logic [4:0]      item_tag_slot;
  logic            write_any;

  assign item_sof = lane_data_q[12];

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      logic [1:0] write_state;
      logic       writable;
      logic       beat_item;
      logic       last_slot;

      write_state = slot_state[wr_slot[c]][c];
      writable = write_state == FREE || write_state == FILLING;
      beat_item = item_here[c] && (item_word || item_end);
      item_write[c] = beat_item && part_valid[c] && writable;
      item_hold[c] = beat_item && part_valid[c] && !writable;

      item_close[c] = 1'b0;
      item_len[c] = beats[c];
      if (item_word && item_write[c] && beats[c] == 4'd15) begin
        item_close[c] = 1'b1;
      end
      if (item_end && item_write[c]) begin
        item_close[c] = 1'b1;
      end
      if (item_here[c] && item_end && !part_valid[c] && write_state == FILLING) begin
        item_close[c] = 1'b1;
        item_len[c] = beats[c] - 4'd1;
      end

      // A frame end tags the channel's last closed slot while it waits for its grant. Once that
      // slot is granted, or in the cycle of its grant, the tag goes to the master directly.
      last_slot = !wr_slot[c];
      item_tag_slot[c] = item_here[c] && item_frame && slot_state[last_slot][c] == READY &&
                         !(grant_here && grant_local == 3'(c) && rd_slot[c] == last_slot);
    end
  end

  assign write_any = |item_write;

  // HELD BEAT RELEASE
  logic [4:0] release_here;
  logic       release_any;

  always_comb begin
    logic lower_ready;

    lower_ready = 1'b0;
    for (int c = 0; c < 5; c++) begin
      logic release_ready;

      release_ready = hold_valid[c] && slot_state[wr_slot[c]][c] == FREE;
      release_here[c] = release_ready && !lower_ready && !write_any;
      lower_ready = lower_ready || release_ready;
    end
  end

  assign release_any = |release_here;

  // BUFFER PORT
  // The lane's write takes the port because the lane cannot stall; the W path reads in free cycles.
  logic        port_write;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  assign port_write = write_any || release_any;
  assign rd_ack = rd_req && !port_write;

  // One-hot write select
  always_comb begin
    write_addr = '0;
    write_data = '0;
    for (int c = 0; c < 5; c++) begin
      if (item_write[c]) begin
        write_addr = write_addr | {3'(c), wr_slot[c], beats[c]};
      end
      if (release_here[c]) begin
        write_addr = write_addr | {3'(c), wr_slot[c], 4'd0};
        write_data[63:32] = write_data[63:32] | hold_word[c];
      end
      if (item_write[c] || release_here[c]) begin
        write_data[31:0] = write_data[31:0] | part_word[c];
      end
    end
    if (write_any) begin
      write_data[63:32] = write_data[63:32] | lane_data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men <= 1'b0;
      port_wen <= 1'b0;
      port_ren <= 1'b0;
      port_addr <= 8'd0;
    end else begin
      port_men <= port_write || rd_req;
      port_wen <= port_write;
      port_ren <= rd_ack;
      port_addr <= port_write ? write_addr : rd_addr;
    end
  end

  logic din_clk;

  vcap_clkgate u_din_gate (
    .clk    (clk),
    .enable (port_write || clock_on),
    .test_en(test_mode),
    .gclk   (din_clk)
  );

  always_ff @(posedge din_clk) begin
    if (port_write) begin
      port_din <= write_data;
    end
  end

  vcap_sram_256x64 u_buffer (
    .clk     (clk),
    .men     (port_men),
    .wen     (port_wen),
    .ren     (port_ren),
    .addr    (port_addr),
    .din     (port_din),
    .dout_q  (rd_data),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  // LINE ADDRESS
  // The address is loaded into the channel three cycles after the line start item. The channel's
  // next item comes from its next issue, at least eight cycles later, so the address is ready
  // before a close uses it.
  logic line_clk;
  logic address_clk;

  vcap_clkgate u_line_gate (
    .clk    (clk),
    .enable (item_start || clock_on),
    .test_en(test_mode),
    .gclk   (line_clk)
  );

  // Each valid flag is in the enable because it needs an edge to fall.
  vcap_clkgate u_address_gate (
    .clk    (clk),
    .enable (item_start || line_valid || addr_valid || load_valid || clock_on),
    .test_en(test_mode),
    .gclk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= item_start;
    end
  end

  always_ff @(posedge line_clk) begin
    if (item_start) begin
      line_chan <= lane_chan_q;
      line_number <= {lane_data_q[10:0], lane_data_q[11]};
      line_base <= item_sof ? frame_base[25*lane_chan_q +: 25] : base_shadow[lane_chan_q];
      line_step <= item_sof ? line_stride[9*lane_chan_q +: 9] : stride_shadow[lane_chan_q];
    end
  end

  // The line multiply, the base add and the spread to the channels take a cycle each to meet the period.
  assign line_offset = line_number * line_step;

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_valid <= 1'b0;
    end else begin
      addr_valid <= line_valid;
    end
  end

  always_ff @(posedge address_clk) begin
    if (line_valid) begin
      addr_chan <= line_chan;
      addr_base <= line_base;
      addr_offset <= line_offset;
    end
  end

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= addr_valid;
    end
  end

  always_ff @(posedge address_clk) begin
    if (addr_valid) begin
      load_chan <= addr_chan;
      load_addr <= addr_base + {4'd0, addr_offset};
    end
  end

  // PER-CHANNEL NEXT STATE
  logic [4:0]       close;
  logic [4:0]       open;
  logic [4:0][3:0]  close_len;
  logic [4:0]       close_half;
  logic [4:0]       part_valid_d;
  logic [4:0]       hold_valid_d;
  logic [4:0]       wr_slot_d;
  logic [4:0]       rd_slot_d;
  logic [4:0][3:0]  beats_d;
  logic [4:0][1:0]  state_d [2];
  logic [4:0]       free_slot [2];
  logic [4:0]       grant_slot_hit [2];
  logic [4:0]       space_d;
  logic [4:0]       data_enable;
  logic [4:0]       slot_enable;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      logic [1:0] write_state;
      logic [1:0] other_state;

      close[c] = item_close[c] || (release_here[c] && hold_last[c]);
      open[c] = item_write[c] || release_here[c];
      close_len[c] = release_here[c] ? 4'd0 : item_len[c];
      close_half[c] = release_here[c] || (item_end && part_valid[c]);

      part_valid_d[c] = part_valid[c];
      if (item_here[c] && item_word && !part_valid[c]) begin
        part_valid_d[c] = 1'b1;
      end
      if (item_write[c] || release_here[c]) begin
        part_valid_d[c] = 1'b0;
      end

      hold_valid_d[c] = (hold_valid[c] && !release_here[c]) || item_hold[c];

      beats_d[c] = beats[c];
      if (item_write[c]) begin
        beats_d[c] = beats[c] + 4'd1;
      end
      if (release_here[c]) begin
        beats_d[c] = 4'd1;
      end
      if (close[c]) begin
        beats_d[c] = 4'd0;
      end

      wr_slot_d[c] = close[c] ? !wr_slot[c] : wr_slot[c];
      rd_slot_d[c] = (grant_here && grant_local == 3'(c)) ? !rd_slot[c] : rd_slot[c];

      for (int s = 0; s < 2; s++) begin
        free_slot[s][c] = rd_ack && rd_last && rd_addr[7:5] == 3'(c) && rd_addr[4] == 1'(s);
        grant_slot_hit[s][c] = grant_here && grant_local == 3'(c) && rd_slot[c] == 1'(s);
        if (free_slot[s][c]) begin
          state_d[s][c] = FREE;
        end else if (grant_slot_hit[s][c]) begin
          state_d[s][c] = SENDING;
        end else if (close[c] && wr_slot[c] == 1'(s)) begin
          state_d[s][c] = READY;
        end else if (open[c] && wr_slot[c] == 1'(s)) begin
          state_d[s][c] = FILLING;
        end else begin
          state_d[s][c] = slot_state[s][c];
        end
      end

      // Four items can close the write slot and start a beat in the other slot, which the hold
      // register takes while that slot is busy. With the other slot busy, the write slot therefore
      // needs room for two more words.
      // Space is taken from the registered state, not the next state, to keep the item decode out
      // of its path. An item then counts in pk_space three cycles after the lane presents it, which
      // is within the lane's allowance of five; events other than items only add space.
      write_state = slot_state[wr_slot[c]][c];
      other_state = slot_state[!wr_slot[c]][c];
      space_d[c] = (write_state == FREE || write_state == FILLING) && !hold_valid[c] &&
                   (other_state == FREE || beats[c] != 4'd15 || !part_valid[c]);

      data_enable[c] = item_here[c] || release_here[c] || (line_valid && line_chan == 3'(c)) ||
                       (load_valid && load_chan == 3'(c)) || clock_on;

      // Grants and frees often come with no item of the channel present, and tag_now_q falls in
      // the cycle after its item. The free term takes rd_req in place of rd_ack, to keep every
      // channel's item decode out of the enable.
      slot_enable[c] = item_here[c] || hold_valid[c] || tag_now_q[c] || (grant_here && grant_local == 3'(c)) ||
                       (rd_req && rd_last && rd_addr[7:5] == 3'(c)) || clock_on;
    end
  end

  // SPACE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space_q <= '0;
    end else begin
      space_q <= space_d;
    end
  end

  // CHANNEL REGISTERS
  for (genvar c = 0; c < 5; c++) begin : g_chan
    logic        slot_clk;
    logic        data_clk;
    logic [31:0] part_q;
    logic [31:0] hold_q;
    logic [24:0] slot_addr_q [2];
    logic [24:0] next_addr_q;
    logic [24:0] base_q;
    logic [8:0]  stride_q;

    vcap_clkgate u_slot_gate (
      .clk    (clk),
      .enable (slot_enable[c]),
      .test_en(test_mode),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        part_valid[c] <= 1'b0;
        hold_valid[c] <= 1'b0;
        hold_last[c] <= 1'b0;
        wr_slot[c] <= 1'b0;
        rd_slot[c] <= 1'b0;
        beats[c] <= '0;
        slot_state[0][c] <= FREE;
        slot_state[1][c] <= FREE;
        slot_len[0][c] <= '0;
        slot_len[1][c] <= '0;
        slot_half[0][c] <= 1'b0;
        slot_half[1][c] <= 1'b0;
        slot_tag[0][c] <= 1'b0;
        slot_tag[1][c] <= 1'b0;
        tag_now_q[c] <= 1'b0;
      end else begin
        part_valid[c] <= part_valid_d[c];
        hold_valid[c] <= hold_valid_d[c];
        wr_slot[c] <= wr_slot_d[c];
        rd_slot[c] <= rd_slot_d[c];
        beats[c] <= beats_d[c];
        slot_state[0][c] <= state_d[0][c];
        slot_state[1][c] <= state_d[1][c];
        tag_now_q[c] <= item_here[c] && item_frame && !item_tag_slot[c];
        if (item_hold[c]) begin
          hold_last[c] <= item_end;
        end
        for (int s = 0; s < 2; s++) begin
          if (close[c] && wr_slot[c] == 1'(s)) begin
            slot_len[s][c] <= close_len[c];
            slot_half[s][c] <= close_half[c];
          end
          if (grant_slot_hit[s][c]) begin
            slot_tag[s][c] <= 1'b0;
          end
          if (item_tag_slot[c] && wr_slot[c] != 1'(s)) begin
            slot_tag[s][c] <= 1'b1;
          end
        end
      end
    end

    vcap_clkgate u_data_gate (
      .clk    (clk),
      .enable (data_enable[c]),
      .test_en(test_mode),
      .gclk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (item_here[c] && item_word && !part_valid[c]) begin
        part_q <= lane_data_q;
      end
      if (item_word && item_hold[c]) begin
        hold_q <= lane_data_q;
      end
      if (item_here[c] && item_start && item_sof) begin
        base_q <= frame_base[25*c +: 25];
        stride_q <= line_stride[9*c +: 9];
      end
      if (close[c]) begin
        slot_addr_q[wr_slot[c]] <= next_addr_q;
      end
      if (load_valid && load_chan == 3'(c)) begin
        next_addr_q <= load_addr;
      end else if (close[c]) begin
        next_addr_q <= next_addr_q + 25'd1;
      end
    end

    assign part_word[c] = part_q;
    assign hold_word[c] = hold_q;
    assign slot_addr[0][c] = slot_addr_q[0];
    assign slot_addr[1][c] = slot_addr_q[1];
    assign base_shadow[c] = base_q;
    assign stride_shadow[c] = stride_q;
  end

  // OUTPUTS
  always_comb begin
    for (int c = 0; c < 5; c++) begin
      slot_ready[c] = slot_state[rd_slot[c]][c] == READY;
      busy[c] = slot_state[0][c] != FREE || slot_state[1][c] != FREE || part_valid[c] || hold_valid[c] ||
                tag_now_q[c] || (line_valid && line_chan == 3'(c)) || (addr_valid && addr_chan == 3'(c)) ||
                (load_valid && load_chan == 3'(c));
    end
  end

  assign pk_space = space_q;
  assign tag_now = tag_now_q;

  // ASSERTIONS
`ifndef SYNTHESIS
  // Flops start random in simulation, so the checks wait until a reset has been seen. The flag is
  // clocked by clk, since a gated clock can stay off throughout the reset.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // With both slots SENDING the older one is rd_slot, which has wrapped round to it.
  logic [4:0] oldest_sending;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      oldest_sending[c] = (slot_state[0][c] == SENDING && slot_state[1][c] == SENDING) ? rd_slot[c] : !rd_slot[c];
    end
  end

  no_write_into_sending: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(port_wen && slot_state[port_addr[4]][port_addr[7:5]] == SENDING));
  no_item_while_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(|(item_here & hold_valid)));
  grant_of_ready_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(grant_here && slot_state[grant_slot][grant_local] != READY));
  read_of_own_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(rd_req && (slot_state[rd_addr[4]][rd_addr[7:5]] != SENDING || rd_addr[4] != oldest_sending[rd_addr[7:5]])));
  line_address_ready: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !((line_valid && close[line_chan]) || (addr_valid && close[addr_chan]) ||
      (load_valid && close[load_chan])));
`endif

endmodule
