// BT.656 receiver that writes whole lines and field markers into one line FIFO.
module vcap_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_on,
  input  logic        test_mode,
  input  logic        vid_clk_pin,
  input  logic [7:0]  vid_data_pin,
  input  logic        enable,
  input  logic [9:0]  fifo_free,
  output logic        fifo_wr_en,
  output logic        fifo_wr_pad,
  output logic [31:0] fifo_wr_data,
  output logic        busy,
  output logic        st_drop,
  output logic        st_short,
  output logic        st_long,
  output logic        st_code_fixed,
  output logic        st_code_bad
);

  localparam logic [5:0]  LEVEL_START = 6'd32;  // transitions 2.5 samples after the clock rise, tap 2
  localparam logic [8:0]  LAST_WORD = 9'd359;
  localparam logic [9:0]  ADMIT_FREE = 10'd362;

  typedef enum logic [1:0] {
    STATE_OFF,
    STATE_WAIT,
    STATE_RUN
  } run_state_t;

  // GATED CLOCKS
  logic level_clk;
  logic symbol_clk;
  logic state_clk;

  // PIN SYNCHRONIZERS
  logic [8:0] pins_sync;

  vcap_sync #(.WIDTH(9)) u_pin_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({vid_clk_pin, vid_data_pin}),
    .q    (pins_sync)
  );

  logic       clock_now;
  logic [7:0] data_now;

  assign clock_now = pins_sync[8];
  assign data_now = pins_sync[7:0];

  // SAMPLE HISTORY
  logic       clock_d1;
  logic       clock_d2;
  logic [7:0] data_d1;
  logic [7:0] data_d2;
  logic [7:0] data_d3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_d1 <= 1'b0;
      clock_d2 <= 1'b0;
    end else begin
      clock_d1 <= clock_now;
      clock_d2 <= clock_d1;
    end
  end

  always_ff @(posedge clk) begin
    data_d1 <= data_now;
    data_d2 <= data_d1;
    data_d3 <= data_d2;
  end

  // CLOCK EDGE AND PHASE
  logic       clock_rise;
  logic       symbol_strobe;
  logic [2:0] phase;        // samples since the last vid_clk rise, 7 when the clock stops

  assign clock_rise = clock_now & ~clock_d1;
  assign symbol_strobe = clock_d1 & ~clock_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd7;
    end else if (clock_rise) begin
      phase <= 3'd1;
    end else if (phase != 3'd7) begin
      phase <= phase + 3'd1;
    end
  end

  // PER-BIT EYE TRACKING
  // Each bit keeps a level, in sixteenths of a sample, for where its transitions fall after the clock rise.
  // The level steps up by 3 for a later transition and down by 1 for an earlier one, so it settles on the
  // later of the two phases a transition alternates between once that phase holds a quarter of them.
  // The sample is taken 2.72 samples ahead of that phase (half a symbol plus half a sample), which centres
  // it in the eye to within one sample. The level is stored half a sample low, so its upper two bits are the
  // tap: two samples before the clock rise up to one after it. The level stops rising at the last tap.
  // A transition seen together with the clock rise is ignored, since it may be a late one of the
  // symbol before or an early one of the symbol after.
  logic [7:0][5:0] level;
  logic [7:0]      symbol;
  logic            phase_valid;
  logic [3:0]      phase_later;     // transition after whole sample n + 1
  logic [3:0]      phase_equal;
  logic [3:0]      phase_earlier;

  assign phase_valid = phase != 3'd7 && !clock_rise;

  for (genvar whole = 0; whole < 4; whole++) begin : g_phase
    assign phase_later[whole] = phase_valid && phase > 3'(whole + 1);
    assign phase_equal[whole] = phase_valid && phase == 3'(whole + 1);
    assign phase_earlier[whole] = phase_valid && phase < 3'(whole + 1);
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic [1:0] tap;
    logic [3:0] taps;           // one sample after the clock rise down to two before it
    logic       toggled;
    logic       step_up;
    logic       step_down;

    assign tap = level[bit_index][5:4];
    assign taps = {data_now[bit_index], data_d1[bit_index], data_d2[bit_index], data_d3[bit_index]};
    assign toggled = data_now[bit_index] ^ data_d1[bit_index];
    assign step_up = toggled && tap != 2'd3 && (phase_later[tap] || (phase_equal[tap] && !level[bit_index][3]));
    assign step_down = toggled && (phase_earlier[tap] || (phase_equal[tap] && level[bit_index][3:0] > 4'd8));

    // One adder serves both steps: +3, or +63 for -1.
    always_ff @(posedge level_clk or negedge rst_n) begin
      if (!rst_n) begin
        level[bit_index] <= LEVEL_START;
      end else if (step_up || step_down) begin
        level[bit_index] <= level[bit_index] + {{4{step_down}}, 2'b11};
      end
    end

    assign symbol[bit_index] = taps[tap];
  end

  // TIMING REFERENCE DETECTION
  // Bytes reach the pixel path three symbols late, so that the FF 00 00 of a timing code never lands in a pixel.
  logic [7:0] history1;
  logic [7:0] history2;
  logic [7:0] history3;
  logic [2:0] history_pixel;   // history byte is not part of a timing code
  logic       code_hit;

  assign code_hit = history3 == 8'hFF && history2 == 8'h00 && history1 == 8'h00;

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      history1 <= 8'h00;
      history2 <= 8'h00;
      history3 <= 8'h00;
      history_pixel <= 3'b000;
    end else if (symbol_strobe) begin
      history1 <= symbol;
      history2 <= history1;
      history3 <= history2;
      history_pixel <= code_hit ? 3'b000 : {history_pixel[1:0], 1'b1};
    end
  end

  // XY CORRECTION
  logic [3:0] syndrome;
  logic       fix_f;
  logic       fix_v;
  logic       fix_h;
  logic       parity_only;
  logic       xy_clean;
  logic       xy_single;

  assign syndrome[3] = symbol[3] ^ symbol[5] ^ symbol[4];
  assign syndrome[2] = symbol[2] ^ symbol[6] ^ symbol[4];
  assign syndrome[1] = symbol[1] ^ symbol[6] ^ symbol[5];
  assign syndrome[0] = symbol[0] ^ symbol[6] ^ symbol[5] ^ symbol[4];

  assign fix_f = syndrome == 4'b0111;
  assign fix_v = syndrome == 4'b1011;
  assign fix_h = syndrome == 4'b1101;
  assign parity_only = syndrome == 4'b1000 || syndrome == 4'b0100 || syndrome == 4'b0010 || syndrome == 4'b0001;
  assign xy_clean = syndrome == 4'b0000 && symbol[7];
  assign xy_single = (syndrome == 4'b0000 && !symbol[7]) || (symbol[7] && (fix_f || fix_v || fix_h || parity_only));

  logic code_valid;
  logic code_f;
  logic code_v;
  logic code_h;

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= symbol_strobe && code_hit && (xy_clean || xy_single);
    end
  end

  // The code flags have no load enable and stay on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_f <= 1'b0;
      code_v <= 1'b0;
      code_h <= 1'b0;
    end else begin
      code_f <= symbol[6] ^ fix_f;
      code_v <= symbol[5] ^ fix_v;
      code_h <= symbol[4] ^ fix_h;
    end
  end

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_code_fixed <= 1'b0;
      st_code_bad <= 1'b0;
    end else begin
      st_code_fixed <= symbol_strobe && code_hit && xy_single;
      st_code_bad <= symbol_strobe && code_hit && !xy_clean && !xy_single;
    end
  end

  // FIELD AND LINE EVENTS
  run_state_t  run_state;
  logic        armed;        // a code of field 1 or of vertical blanking seen since enable
  logic        field_open;   // the field has had an active line
  logic        field_f;
  logic        frame_open;
  logic        sof_pending;
  logic [10:0] line_number;

  logic        taking;       // admitted line accepts pixel bytes
  logic        line_open;    // admitted line still owes words
  logic [8:0]  word_count;
  logic [1:0]  byte_position;
  logic        long_seen;

  logic        header_pending;
  logic        marker_pending;
  logic        marker_f;
  logic        marker_eof;

  logic        active_sav;
  logic        stop;
  logic        field_end_v;
  logic        field_end_f;
  logic        field_end;
  logic        capture_start;
  logic        field_start;
  logic        next_line;
  logic        line_start;
  logic        line_room;
  logic        admit;
  logic        line_close;

  assign active_sav = code_valid && !code_h && !code_v;
  assign stop = run_state != STATE_OFF && !enable;
  assign field_end_v = run_state == STATE_RUN && field_open && code_valid && code_v;
  assign field_end_f = run_state == STATE_RUN && field_open && active_sav && code_f != field_f;
  assign field_end = !stop && (field_end_v || field_end_f);
  assign capture_start = run_state == STATE_WAIT && armed && active_sav && !code_f;
  assign field_start = !stop && (capture_start || (run_state == STATE_RUN && active_sav && (!field_open || field_end_f)));
  assign next_line = !stop && run_state == STATE_RUN && active_sav && field_open && !field_end_f;
  assign line_start = field_start || next_line;

  // The word in the output register is not yet counted in fifo_free.
  assign line_room = fifo_free > ADMIT_FREE || (fifo_free == ADMIT_FREE && !fifo_wr_en);
  assign admit = line_start && line_room && !line_open;
  assign line_close = taking && (code_valid || stop);

  // WORD SELECTION
  logic consume;
  logic pixel_write;
  logic pad_write;
  logic marker_write;
  logic header_write;
  logic line_word;
  logic last_word;

  // Writes leave at least one idle cycle between them, so the FIFO's holding register always empties
  // before the next read can meet it. A pixel word is never deferred, and it never follows another write
  // directly, because its line's header went out at least three symbols before it.
  assign consume = symbol_strobe && taking && history_pixel[2] && !code_hit;
  assign pixel_write = consume && line_open && byte_position == 2'd3;
  assign pad_write = line_open && !taking && !header_pending && !fifo_wr_en;
  assign marker_write = marker_pending && fifo_free != 10'd0 && !pixel_write && !pad_write && !fifo_wr_en;
  assign header_write = header_pending && !marker_pending && !pixel_write && !pad_write && !fifo_wr_en;
  assign line_word = pixel_write || pad_write;
  assign last_word = line_word && word_count == LAST_WORD;

  // CLOCK GATES
  // The enables are wider than the load conditions and come from flops, which keeps the code decode and
  // the admission compare out of them. Every pulse flop is a term of its own gate, since it needs an edge
  // to fall.
  logic level_enable;
  logic symbol_enable;
  logic state_enable;

  assign level_enable = |(data_now ^ data_d1);
  assign symbol_enable = symbol_strobe | code_valid | st_code_fixed | st_code_bad | header_pending | marker_pending
                       | (line_open & ~taking);
  assign state_enable = code_valid | st_drop | st_short | st_long | header_pending | marker_pending
                      | (taking & ~line_open) | (word_count == LAST_WORD) | (enable ^ (run_state != STATE_OFF));

  vcap_clkgate u_level_gate (
    .clk    (clk),
    .enable (level_enable | clock_on),
    .test_en(test_mode),
    .gclk   (level_clk)
  );

  vcap_clkgate u_symbol_gate (
    .clk    (clk),
    .enable (symbol_enable | clock_on),
    .test_en(test_mode),
    .gclk   (symbol_clk)
  );

  vcap_clkgate u_state_gate (
    .clk    (clk),
    .enable (state_enable | clock_on),
    .test_en(test_mode),
    .gclk   (state_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_en <= 1'b0;
      fifo_wr_pad <= 1'b0;
    end else begin
      fifo_wr_en <= line_word || marker_write || header_write;
      fifo_wr_pad <= pad_write;
    end
  end

  // The output register also assembles the pixel pair, one byte lane per symbol. Nothing else is
  // written while a line is being taken, so a partly built pair is never overwritten.
  logic [3:0] lane_load;
  logic       other_write;

  assign other_write = pad_write || marker_write || header_write;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_load[lane] = consume && line_open && byte_position == 2'(lane);
  end

  always_ff @(posedge symbol_clk) begin
    if (lane_load[0]) begin
      fifo_wr_data[7:0] <= history3;
    end else if (other_write) begin
      fifo_wr_data[7:0] <= pad_write ? 8'h80 : marker_write ? 8'h00 : line_number[7:0];
    end

    if (lane_load[1]) begin
      fifo_wr_data[15:8] <= history3;
    end else if (other_write) begin
      fifo_wr_data[15:8] <= pad_write ? 8'h10 : marker_write ? 8'h00 : {5'd0, line_number[10:8]};
    end

    if (lane_load[2]) begin
      fifo_wr_data[23:16] <= history3;
    end else if (other_write) begin
      fifo_wr_data[23:16] <= pad_write ? 8'h80 : 8'h00;
    end

    if (lane_load[3]) begin
      fifo_wr_data[31:24] <= history3;
    end else if (other_write) begin
      fifo_wr_data[31:24] <= pad_write ? 8'h10 : marker_write ? {2'b10, marker_f, marker_eof, 4'd0} : {2'b01, field_f, sof_pending, 4'd0};
    end
  end

  // LINE STATE
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      taking <= 1'b0;
      line_open <= 1'b0;
      long_seen <= 1'b0;
      header_pending <= 1'b0;
    end else begin
      if (admit) begin
        taking <= 1'b1;
        line_open <= 1'b1;
        long_seen <= 1'b0;
        header_pending <= 1'b1;
      end else begin
        if (line_close) begin
          taking <= 1'b0;
        end
        if (last_word) begin
          line_open <= 1'b0;
        end
        if (consume && !line_open) begin
          long_seen <= 1'b1;
        end
        if (header_write) begin
          header_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 9'd0;
      byte_position <= 2'd0;
    end else begin
      if (admit) begin
        word_count <= 9'd0;
        byte_position <= 2'd0;
      end else begin
        if (line_word) begin
          word_count <= word_count + 9'd1;
        end
        if (consume && line_open) begin
          byte_position <= byte_position + 2'd1;
        end
      end
    end
  end

  // FIELD STATE
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state <= STATE_OFF;
      armed <= 1'b0;
      field_open <= 1'b0;
      field_f <= 1'b0;
      frame_open <= 1'b0;
      sof_pending <= 1'b0;
      line_number <= 11'd0;
    end else begin
      if (header_write) begin
        sof_pending <= 1'b0;
      end

      case (run_state)
        STATE_OFF: begin
          if (enable) begin
            run_state <= STATE_WAIT;
            armed <= 1'b0;
          end
        end
        STATE_WAIT: begin
          if (code_valid && (code_v || code_f)) begin
            armed <= 1'b1;
          end
          if (capture_start) begin
            run_state <= STATE_RUN;
            sof_pending <= 1'b1;
          end
        end
        default: ;
      endcase

      if (field_end) begin
        field_open <= 1'b0;
        if (field_f) begin
          frame_open <= 1'b0;
          sof_pending <= 1'b1;
        end
      end

      if (field_start) begin
        field_open <= 1'b1;
        field_f <= code_f;
        frame_open <= 1'b1;
        line_number <= 11'd0;
      end else if (next_line) begin
        line_number <= line_number + 11'd1;
      end

      if (stop) begin
        run_state <= STATE_OFF;
        field_open <= 1'b0;
        frame_open <= 1'b0;
      end
    end
  end

  // FIELD MARKER
  // A second field end while a marker still waits for room is merged into it, keeping any end of frame.
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_pending <= 1'b0;
      marker_f <= 1'b0;
      marker_eof <= 1'b0;
    end else if (field_end || (stop && frame_open)) begin
      marker_pending <= 1'b1;
      marker_f <= field_f;
      marker_eof <= (marker_pending && marker_eof) || field_f || stop;
    end else if (marker_write) begin
      marker_pending <= 1'b0;
    end
  end

  // STATUS
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_drop <= 1'b0;
      st_short <= 1'b0;
      st_long <= 1'b0;
    end else begin
      st_drop <= line_start && !admit;
      st_short <= line_close && line_open && !last_word;
      st_long <= consume && !line_open && !long_seen;
    end
  end

  assign busy = taking || line_open || header_pending || marker_pending || fifo_wr_en;

endmodule
