// Scaler lane in which five channels share one luma and one chroma polyphase filter.
module vcap_lane #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clock_on,
  input  logic         test_mode,
  input  logic         hold,
  output logic [4:0]   fifo_rd_en,
  output logic [4:0]   fifo_rd_last,
  input  logic [159:0] fifo_rd_data,
  input  logic [4:0]   fifo_not_empty,
  input  logic [79:0]  step,
  input  logic [49:0]  out_width,
  input  logic         coef_we,
  input  logic [3:0]   coef_phase,
  input  logic [2:0]   coef_tap,
  input  logic [9:0]   coef_wdata,
  input  logic [3:0]   coef_rd_phase,
  input  logic [2:0]   coef_rd_tap,
  output logic [9:0]   coef_rdata,
  output logic         out_valid,
  output logic [2:0]   out_chan,
  output logic [1:0]   out_kind,
  output logic [31:0]  out_data,
  input  logic [4:0]   pk_space,
  output logic [4:0]   busy
);

  localparam int LEFT = TAPS / 2 - 1;
  localparam int RIGHT = TAPS - 1 - LEFT;       // taps right of the filter position
  localparam int HIST_BITS = 8 * (TAPS - 1);
  localparam logic [8:0] LINE_WORDS = 9'd360;
  localparam logic [14:0] LINE_START_POS = {3'(RIGHT), 12'd0};

  localparam logic [1:0] KIND_PAIR = 2'd0;
  localparam logic [1:0] KIND_LINE_START = 2'd1;
  localparam logic [1:0] KIND_LINE_END = 2'd2;
  localparam logic [1:0] KIND_FRAME_END = 2'd3;

  typedef struct packed {
    logic       first;          // next pixel word opens the line
    logic       held_chroma;    // chroma results waiting for their luma
    logic [1:0] held_luma;      // luma results waiting for their pair to be sent
    logic [8:0] pairs_left;
    logic [8:0] words_left;
  } line_state_t;

  // A position is the number of input samples to wait before the next output, then the fraction of
  // that output's position (4.12, fraction in bits 11:0).
  typedef struct packed {
    logic [8:0]           half_width;
    logic [14:0]          step_excess;  // step minus 1.0
    logic [14:0]          chroma_pos;
    logic [14:0]          luma_pos;
    logic [HIST_BITS-1:0] cr_hist;
    logic [HIST_BITS-1:0] cb_hist;
    logic [HIST_BITS-1:0] luma_hist;    // oldest sample in the low byte
  } front_t;

  typedef struct packed {
    logic [7:0]         cr;
    logic [7:0]         cb;
    logic [8*RIGHT-1:0] luma;
  } back_t;

  typedef struct packed {
    logic        item;
    logic [1:0]  kind;
    logic        pixels;        // pixel or flush slot
    logic        last_pair;
    logic        held_chroma;
    logic        chroma_new;
    logic        luma_odd;
    logic        luma_even;
    logic [1:0]  held_luma;
    logic [2:0]  chan;
    logic [12:0] line_info;     // SOF, field and line number of a header
  } control_t;

  // SLOT TIMING
  // Every issue takes two cycles, one for each pixel of a word, so all stages agree on which half is
  // running from one toggle.
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else begin
      second <= !second;
    end
  end

  // CHANNEL CONTEXTS
  line_state_t state [5];
  front_t      front [5];
  back_t       back [5];
  line_state_t state_next;
  front_t      front_next;
  back_t       back_next;
  logic [4:0]  front_we;
  logic [4:0]  back_we;
  logic [4:0]  flush_need;
  logic [4:0]  line_active;
  logic [4:0]  last_word;       // the channel's next read is the last word of its line

  for (genvar c = 0; c < 5; c++) begin : g_channel
    line_state_t channel_state;

    vcap_lane_context #(
      .STATE_BITS($bits(line_state_t)),
      .FRONT_BITS($bits(front_t)),
      .BACK_BITS ($bits(back_t))
    ) u_context (
      .clk       (clk),
      .rst_n     (rst_n),
      .clock_on  (clock_on),
      .test_mode (test_mode),
      .front_we  (front_we[c]),
      .state_next(state_next),
      .front_next(front_next),
      .state     (channel_state),
      .front     (front[c]),
      .back_we   (back_we[c]),
      .back_next (back_next),
      .back      (back[c])
    );

    assign state[c] = channel_state;
    assign flush_need[c] = (channel_state.words_left == 9'd0) && (channel_state.pairs_left != 9'd0);
    assign line_active[c] = (channel_state.words_left != 9'd0) || (channel_state.pairs_left != 9'd0);
    assign last_word[c] = channel_state.words_left == 9'd1;
  end

  // L0 SCHEDULE
  logic       issue_valid;
  logic [2:0] issue_chan;

  vcap_lane_sched u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_start    (!second),
    .hold          (hold),
    .fifo_not_empty(fifo_not_empty),
    .pk_space      (pk_space),
    .flush_need    (flush_need),
    .line_active   (line_active),
    .last_word     (last_word),
    .fifo_rd_en    (fifo_rd_en),
    .fifo_rd_last  (fifo_rd_last),
    .issue_valid   (issue_valid),
    .issue_chan    (issue_chan),
    .busy          (busy)
  );

  // L1 FIFO ACCESS
  logic       access_valid;
  logic [2:0] access_chan;
  logic       arrive_valid;
  logic [2:0] arrive_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_chan <= 3'd0;
      arrive_valid <= 1'b0;
      arrive_chan <= 3'd0;
    end else begin
      access_valid <= issue_valid;
      access_chan <= issue_chan;
      arrive_valid <= access_valid;
      arrive_chan <= access_chan;
    end
  end

  // L2 TRANSPORT
  // The input register holds the word for both halves of the slot.
  logic        slot_valid;
  logic [2:0]  slot_chan;
  logic [31:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_chan <= 3'd0;
    end else if (second) begin
      slot_valid <= arrive_valid;
      slot_chan <= arrive_chan;
    end
  end

  always_ff @(posedge clk) begin
    if (second) begin
      word <= fifo_rd_data[32*arrive_chan +: 32];
    end
  end

  // POSITION GATE
  // The positions and the step are read from the context here, a cycle early, to keep the context
  // select out of the position adders. The slot ending now belongs to another channel, so its
  // write-back never changes what is read.
  front_t      access_front;
  front_t      arrive_front;
  logic        positions_differ;
  logic        positions_moved;     // early registers loaded new values at the last edge
  logic        position_clk;
  logic [14:0] early_step_excess;
  logic [14:0] early_luma_pos;
  logic [14:0] early_chroma_pos;

  assign access_front = front[access_chan];
  assign arrive_front = front[arrive_chan];

  // The compare is taken from access_chan a cycle ahead, because behind the arrive_chan select it
  // reaches the gate too late. A first half writes no front context and loads no early register,
  // so in every second half the flop holds the compare for front[arrive_chan].
  always_ff @(posedge clk) begin
    positions_differ <= {access_front.step_excess, access_front.luma_pos, access_front.chroma_pos}
                     != {early_step_excess, early_luma_pos, early_chroma_pos};
  end

  // Set at reset, so the forward registers reload from the early registers after every reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      positions_moved <= 1'b1;
    end else begin
      positions_moved <= second && positions_differ;
    end
  end

  vcap_clkgate u_position_gate (
    .clk    (clk),
    .enable ((second & positions_differ) | positions_moved | clock_on),
    .test_en(test_mode),
    .gclk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (second) begin
      early_step_excess <= arrive_front.step_excess;
      early_luma_pos <= arrive_front.luma_pos;
      early_chroma_pos <= arrive_front.chroma_pos;
    end
  end

  // L3 CONTEXT READ
  line_state_t ctx_state;
  front_t      ctx;
  logic [14:0] step_live;
  logic [8:0]  half_width_live;

  assign ctx_state = state[slot_chan];
  assign ctx = front[slot_chan];

  assign step_live = step[16*slot_chan +: 15];
  assign half_width_live = out_width[10*slot_chan+1 +: 9];

  // Slot kind
  logic pixel_slot;
  logic flush_slot;
  logic control_slot;
  logic header;
  logic marker;
  logic start_of_frame;

  assign pixel_slot = slot_valid && (ctx_state.words_left != 9'd0);
  assign flush_slot = slot_valid && (ctx_state.words_left == 9'd0) && (ctx_state.pairs_left != 9'd0);
  assign control_slot = slot_valid && (ctx_state.words_left == 9'd0) && (ctx_state.pairs_left == 9'd0);
  assign header = control_slot && word[30];
  assign marker = control_slot && !word[30];
  assign start_of_frame = word[28];

  // Samples, with the last pixel repeated in flush slots
  logic [HIST_BITS-1:0] stored_luma_hist;
  logic [HIST_BITS-1:0] stored_cb_hist;
  logic [HIST_BITS-1:0] stored_cr_hist;
  logic [7:0]           luma_even;
  logic [7:0]           luma_odd;
  logic [7:0]           cb_sample;
  logic [7:0]           cr_sample;

  assign stored_luma_hist = ctx.luma_hist;
  assign stored_cb_hist = ctx.cb_hist;
  assign stored_cr_hist = ctx.cr_hist;
  assign luma_even = flush_slot ? stored_luma_hist[HIST_BITS-1 -: 8] : word[15:8];
  assign luma_odd = flush_slot ? stored_luma_hist[HIST_BITS-1 -: 8] : word[31:24];
  assign cb_sample = flush_slot ? stored_cb_hist[HIST_BITS-1 -: 8] : word[7:0];
  assign cr_sample = flush_slot ? stored_cr_hist[HIST_BITS-1 -: 8] : word[23:16];

  // History, with the first pixel replicated at the left edge
  logic [HIST_BITS-1:0] luma_hist;
  logic [HIST_BITS-1:0] cb_hist;
  logic [HIST_BITS-1:0] cr_hist;
  logic [8*TAPS+7:0]    luma_seq;
  logic [8*TAPS-1:0]    cb_seq;
  logic [8*TAPS-1:0]    cr_seq;

  assign luma_hist = ctx_state.first ? {(TAPS - 1){luma_even}} : stored_luma_hist;
  assign cb_hist = ctx_state.first ? {(TAPS - 1){cb_sample}} : stored_cb_hist;
  assign cr_hist = ctx_state.first ? {(TAPS - 1){cr_sample}} : stored_cr_hist;
  assign luma_seq = {luma_odd, luma_even, luma_hist};
  assign cb_seq = {cb_sample, cb_hist};
  assign cr_seq = {cr_sample, cr_hist};

  // Positions
  // Both halves of a slot read the same context. The first half steps the positions over both pixels
  // and leaves the results in forward registers, from which the second half takes its phase, its
  // output decision and the write-back.
  logic        luma_hit_even;
  logic        luma_hit_odd;
  logic        chroma_hit;
  logic [14:0] step_excess;
  logic [2:0]  luma_wait;
  logic [11:0] luma_frac;
  logic [2:0]  chroma_wait;
  logic [11:0] chroma_frac;
  logic [14:0] luma_one_step;
  logic [14:0] luma_two_steps;
  logic [14:0] luma_pos_odd;
  logic [14:0] luma_pos_next;
  logic [14:0] chroma_pos_next;
  logic [6:0]  forward_luma_odd;     // wait and phase of the second pixel
  logic [14:0] forward_luma_next;
  logic [14:0] forward_chroma_next;

  assign step_excess = early_step_excess;
  assign {luma_wait, luma_frac} = early_luma_pos;
  assign {chroma_wait, chroma_frac} = early_chroma_pos;
  assign luma_one_step = {3'd0, luma_frac} + step_excess;
  assign luma_two_steps = {3'd0, luma_frac} + {step_excess[13:0], 1'b0};
  assign luma_hit_even = luma_wait == 3'd0;
  assign luma_pos_odd = luma_hit_even ? luma_one_step : {luma_wait - 3'd1, luma_frac};

  always_comb begin
    if (luma_pos_odd[14:12] != 3'd0) begin
      luma_pos_next = {luma_pos_odd[14:12] - 3'd1, luma_pos_odd[11:0]};
    end else if (luma_hit_even) begin
      luma_pos_next = luma_two_steps;
    end else begin
      luma_pos_next = luma_one_step;
    end
  end

  assign chroma_hit = chroma_wait == 3'd0;
  assign chroma_pos_next = chroma_hit ? {3'd0, chroma_frac} + step_excess : {chroma_wait - 3'd1, chroma_frac};

  always_ff @(posedge position_clk) begin
    forward_luma_odd <= luma_pos_odd[14:8];
    forward_luma_next <= luma_pos_next;
    forward_chroma_next <= chroma_pos_next;
  end

  assign luma_hit_odd = forward_luma_odd[6:4] == 3'd0;

  // Output counts and pair release
  // With at most three luma results held, the luma still to come follows from a few comparisons of
  // pairs_left with small constants. Chroma needs no such limit inside a line, because the next chroma
  // result never arrives before the luma of a pair whose chroma is held.
  logic       pairs_zero;
  logic       pairs_one;
  logic       pairs_two;
  logic       luma_done;
  logic       luma_one_left;
  logic       luma_out_even;
  logic       luma_out_odd;
  logic       chroma_out;
  logic [2:0] luma_total;
  logic [1:0] chroma_total;
  logic       emit;
  logic [2:0] luma_kept;
  logic [8:0] pairs_left_less;

  assign pairs_zero = ctx_state.pairs_left == 9'd0;
  assign pairs_one = ctx_state.pairs_left == 9'd1;
  assign pairs_two = ctx_state.pairs_left == 9'd2;
  assign luma_done = pairs_zero || (pairs_one && (ctx_state.held_luma == 2'd2));
  assign luma_one_left = (pairs_one && (ctx_state.held_luma == 2'd1))
                      || (pairs_two && (ctx_state.held_luma == 2'd3));
  assign luma_out_even = luma_hit_even && !luma_done;
  assign luma_out_odd = luma_hit_odd && !luma_done && !(luma_one_left && luma_out_even);
  assign chroma_out = chroma_hit && !pairs_zero;
  assign luma_total = 3'(ctx_state.held_luma) + 3'(luma_out_even) + 3'(luma_out_odd);
  assign chroma_total = 2'(ctx_state.held_chroma) + 2'(chroma_out);
  assign emit = (luma_total >= 3'd2) && (chroma_total != 2'd0);
  assign luma_kept = emit ? luma_total - 3'd2 : luma_total;
  assign pairs_left_less = ctx_state.pairs_left - 9'd1;

  // Filter operands
  logic [3:0]         luma_phase;
  logic [3:0]         chroma_phase;
  logic [10*TAPS-1:0] luma_coef;
  logic [10*TAPS-1:0] chroma_coef;
  logic [8*TAPS-1:0]  luma_samples_q;
  logic [8*TAPS-1:0]  chroma_samples_q;
  logic [10*TAPS-1:0] luma_coef_q;
  logic [10*TAPS-1:0] chroma_coef_q;

  assign luma_phase = second ? forward_luma_odd[3:0] : luma_frac[11:8];
  assign chroma_phase = chroma_frac[11:8];

  vcap_lane_coef #(
    .TAPS(TAPS)
  ) u_coef (
    .clk          (clk),
    .rst_n        (rst_n),
    .clock_on     (clock_on),
    .test_mode    (test_mode),
    .coef_we      (coef_we),
    .coef_phase   (coef_phase),
    .coef_tap     (coef_tap),
    .coef_wdata   (coef_wdata),
    .coef_rd_phase(coef_rd_phase),
    .coef_rd_tap  (coef_rd_tap),
    .coef_rdata   (coef_rdata),
    .luma_phase   (luma_phase),
    .chroma_phase (chroma_phase),
    .luma_coef    (luma_coef),
    .chroma_coef  (chroma_coef)
  );

  always_ff @(posedge clk) begin
    luma_samples_q <= second ? luma_seq[8*TAPS+7:8] : luma_seq[8*TAPS-1:0];
    chroma_samples_q <= second ? cr_seq : cb_seq;
  end

  // Selected coefficient gate
  logic coef_written;
  logic luma_phase_change;
  logic coef_q_clk;

  // Set at reset, because the bank resets to its centre taps without a clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_written <= 1'b1;
    end else begin
      coef_written <= coef_we;
    end
  end

  // The two halves take the luma phase from different registers, and the one not selected always
  // holds the phase of the cycle before. A difference between them is therefore a change of phase.
  assign luma_phase_change = forward_luma_odd[3:0] != luma_frac[11:8];

  vcap_clkgate u_coef_q_gate (
    .clk    (clk),
    .enable (positions_moved | coef_written | luma_phase_change | clock_on),
    .test_en(test_mode),
    .gclk   (coef_q_clk)
  );

  always_ff @(posedge coef_q_clk) begin
    luma_coef_q <= luma_coef;
    chroma_coef_q <= chroma_coef;
  end

  // Control for L7
  control_t control;

  assign control.item = header || (marker && start_of_frame) || ((pixel_slot || flush_slot) && emit);
  assign control.kind = header ? KIND_LINE_START : (marker ? KIND_FRAME_END : KIND_PAIR);
  assign control.pixels = pixel_slot || flush_slot;
  assign control.last_pair = emit && pairs_one;
  assign control.held_chroma = ctx_state.held_chroma;
  assign control.chroma_new = chroma_out;
  assign control.luma_odd = luma_out_odd;
  assign control.luma_even = luma_out_even;
  assign control.held_luma = ctx_state.held_luma;
  assign control.chan = slot_chan;
  assign control.line_info = {word[28], word[29], word[10:0]};

  // L3 FRONT WRITE-BACK
  // The second half of a slot writes the front context, so a channel can be issued again four slots
  // later, before its L7 write-back. Nothing read at L3 is written at L7.
  for (genvar c = 0; c < 5; c++) begin : g_front_we
    assign front_we[c] = second && slot_valid && (slot_chan == 3'(c)) && !marker;
  end

  always_comb begin
    state_next.first = header;
    state_next.held_chroma = header ? 1'b0 : 1'(chroma_total - 2'(emit));
    state_next.held_luma = header ? 2'd0 : luma_kept[1:0];
    state_next.pairs_left = emit ? pairs_left_less : ctx_state.pairs_left;
    state_next.words_left = ctx_state.words_left - 9'(pixel_slot);
    if (header) begin
      state_next.pairs_left = start_of_frame ? half_width_live : ctx.half_width;
      state_next.words_left = LINE_WORDS;
    end
  end

  always_comb begin
    front_next.half_width = ctx.half_width;
    front_next.step_excess = ctx.step_excess;
    if (header && start_of_frame) begin
      front_next.half_width = half_width_live;
      front_next.step_excess = step_live - 15'h1000;
    end
    front_next.chroma_pos = header ? LINE_START_POS : forward_chroma_next;
    front_next.luma_pos = header ? LINE_START_POS : forward_luma_next;
    front_next.cr_hist = cr_seq[8*TAPS-1:8];
    front_next.cb_hist = cb_seq[8*TAPS-1:8];
    front_next.luma_hist = luma_seq[8*TAPS+7:16];
  end

  // L4 TO L6 FILTERS
  logic [7:0] luma_result;
  logic [7:0] chroma_result;

  vcap_lane_filter #(
    .TAPS(TAPS)
  ) u_luma (
    .clk    (clk),
    .samples(luma_samples_q),
    .coef   (luma_coef_q),
    .result (luma_result)
  );

  vcap_lane_filter #(
    .TAPS(TAPS)
  ) u_chroma (
    .clk    (clk),
    .samples(chroma_samples_q),
    .coef   (chroma_coef_q),
    .result (chroma_result)
  );

  control_t l4;
  control_t l5;
  control_t l6;
  control_t l7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l4 <= '0;
      l5 <= '0;
      l6 <= '0;
      l7 <= '0;
    end else begin
      l4 <= control;
      l5 <= l4;
      l6 <= l5;
      l7 <= l6;
    end
  end

  // L7 WAIT STORAGE
  // The first half of a slot leaves its luma and Cb results here for the second half.
  logic [7:0] luma_first;
  logic [7:0] cb_first;

  always_ff @(posedge clk) begin
    luma_first <= luma_result;
    cb_first <= chroma_result;
  end

  back_t                 held;
  logic [8*RIGHT-1:0]    held_luma_bytes;
  logic [2:0]            odd_slot;
  logic [RIGHT+1:0][7:0] luma_word;    // luma of the pair to send and the next, over the held bytes
  logic                  emit_pair;
  logic [7:0]            cb_out;
  logic [7:0]            cr_out;
  logic [31:0]           pair;

  assign held = back[l7.chan];
  assign held_luma_bytes = held.luma;
  assign odd_slot = 3'(l7.held_luma) + 3'(l7.luma_even);
  assign emit_pair = l7.pixels && l7.item;

  for (genvar m = 0; m < RIGHT + 2; m++) begin : g_luma_word
    logic from_even;

    assign from_even = l7.luma_even && (3'(l7.held_luma) == 3'(m));

    if (m < RIGHT) begin : g_held
      logic from_odd;

      assign from_odd = l7.luma_odd && (odd_slot == 3'(m));
      assign luma_word[m] = from_even ? luma_first : (from_odd ? luma_result : held_luma_bytes[8*m +: 8]);
    end else begin : g_new
      assign luma_word[m] = from_even ? luma_first : luma_result;
    end
  end

  logic [8*RIGHT-1:0] luma_keep;

  for (genvar m = 0; m < RIGHT; m++) begin : g_luma_keep
    assign luma_keep[8*m +: 8] = emit_pair ? luma_word[m+2] : luma_word[m];
  end

  assign cb_out = l7.held_chroma ? held.cb : cb_first;
  assign cr_out = l7.held_chroma ? held.cr : chroma_result;
  assign back_next = {l7.chroma_new ? chroma_result : held.cr,
                      l7.chroma_new ? cb_first : held.cb,
                      luma_keep};
  assign pair = {luma_word[1], cr_out, luma_word[0], cb_out};

  for (genvar c = 0; c < 5; c++) begin : g_back_we
    assign back_we[c] = second && l7.pixels && (l7.chan == 3'(c));
  end

  // L7 OUTPUT
  // Pairs, line starts and frame ends leave in the second half of a slot, and a line end in the
  // first half of the next, so a slot that closes a line gives two items.
  logic line_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_kind <= KIND_PAIR;
      out_chan <= 3'd0;
      line_end <= 1'b0;
    end else if (second) begin
      out_valid <= l7.item;
      out_kind <= l7.kind;
      out_chan <= l7.chan;
      line_end <= l7.pixels && l7.last_pair;
    end else begin
      out_valid <= line_end;
      out_kind <= KIND_LINE_END;
      line_end <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= (l7.kind == KIND_LINE_START) ? {19'd0, l7.line_info} : pair;
  end

  // CHECKS
  // The wait storage holds RIGHT luma bytes and one chroma pair, the worst case over every step, and
  // holds only results that belong to pairs still owed.
  logic pixels_written;

  assign pixels_written = second && (pixel_slot || flush_slot);

  luma_storage: assert property (@(posedge clk) disable iff (!rst_n)
    !(pixels_written && (luma_kept > 3'(RIGHT))));
  chroma_storage: assert property (@(posedge clk) disable iff (!rst_n)
    !(pixels_written && (chroma_total == 2'd2) && !emit));
  luma_owed: assert property (@(posedge clk) disable iff (!rst_n)
    !(pixels_written && (10'(luma_kept) > {state_next.pairs_left, 1'b0})));
  chroma_owed: assert property (@(posedge clk) disable iff (!rst_n)
    !(pixels_written && (state_next.held_chroma > (state_next.pairs_left != 9'd0))));

  // Early position read
  early_read_current: assert property (@(posedge clk) disable iff (!rst_n)
    !(second && arrive_valid && front_we[arrive_chan]));

endmodule
