// Ten-channel BT.656 capture and frame-buffer write block.
module vcap #(
  parameter int TAPS = 2
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [9:0]  vid_clk,
  input  logic [79:0] vid_data,

  output logic [3:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awlock,
  output logic [3:0]  axi_awcache,
  output logic [2:0]  axi_awprot,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [3:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [9:0]  irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // RESETS AND MODES
  logic core_rst_n;
  logic apb_rst_n;
  logic mbist_active;

  vcap_rstsync u_core_rstsync (
    .clk      (core_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  vcap_rstsync u_apb_rstsync (
    .clk      (pclk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  vcap_sync u_mbist_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (mbist_en),
    .q    (mbist_active)
  );

  // Scan chains are stitched after synthesis, so the RTL only ties the outputs.
  assign scan_out = '0;

  // CONFIGURATION AND STATUS
  logic [9:0]   ch_enable;
  logic [9:0]   capture_enable;
  logic [249:0] frame_base;
  logic [89:0]  line_stride;
  logic [159:0] step;
  logic [99:0]  out_width;
  logic         clock_on;
  logic [9:0]   busy;
  logic [9:0]   st_drop;
  logic [9:0]   st_short;
  logic [9:0]   st_long;
  logic [9:0]   st_code_fixed;
  logic [9:0]   st_code_bad;
  logic [9:0]   irq_set;
  logic [9:0]   bresp_err_set;
  logic         stray_set;

  assign capture_enable = ch_enable & ~{10{mbist_active}};

  // CAPTURE AND LINE FIFOS
  logic [9:0]   fifo_wr_en;
  logic [9:0]   fifo_wr_pad;
  logic [319:0] fifo_wr_data;
  logic [99:0]  fifo_free;
  logic [9:0]   fifo_rd_en;
  logic [9:0]   fifo_rd_last;
  logic [319:0] fifo_rd_data;
  logic [9:0]   fifo_not_empty;
  logic [9:0]   capture_busy;

  // memory test bus
  logic [9:0]   fifo_bist_sel;
  logic [1:0]   buf_bist_sel;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic [63:0]  bist_din;
  logic [127:0] buf_dout;

  vcap_capture u_capture_0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clock_on     (clock_on),
    .test_mode    (test_mode),
    .vid_clk_pin  (vid_clk[0]),
    .vid_data_pin (vid_data[7:0]),
    .enable       (capture_enable[0]),
    .fifo_free    (fifo_free[9:0]),
    .fifo_wr_en   (fifo_wr_en[0]),
    .fifo_wr_pad  (fifo_wr_pad[0]),
    .fifo_wr_data (fifo_wr_data[31:0]),
    .busy         (capture_busy[0]),
    .st_drop      (st_drop[0]),
    .st_short     (st_short[0]),
    .st_long      (st_long[0]),
    .st_code_fixed(st_code_fixed[0]),
    .st_code_bad  (st_code_bad[0])
  );

  vcap_line_fifo u_fifo_0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clock_on  (clock_on),
    .test_mode (test_mode),
    .wr_en     (fifo_wr_en[0]),
    .wr_pad    (fifo_wr_pad[0]),
    .wr_data   (fifo_wr_data[31:0]),
    .free      (fifo_free[9:0]),
    .rd_en     (fifo_rd_en[0]),
    .rd_last   (fifo_rd_last[0]),
    .rd_data   (fifo_rd_data[31:0]),
    .not_empty (fifo_not_empty[0]),
    .bist_sel  (fifo_bist_sel[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  vcap_capture u_capture_1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clock_on     (clock_on),
    .test_mode    (test_mode),
    .vid_clk_pin  (vid_clk[1]),
    .vid_data_pin (vid_data[15:8]),
    .enable       (capture_enable[1]),
    .fifo_free    (fifo_free[19:10]),
    .fifo_wr_en   (fifo_wr_en[1]),
    .fifo_wr_pad  (fifo_wr_pad[1]),
    .fifo_wr_data (fifo_wr_data[63:32]),
    .busy         (capture_busy[1]),
    .st_drop      (st_drop[1]),
    .st_short     (st_short[1]),
    .st_long      (st_long[1]),
    .st_code_fixed(st_code_fixed[1]),
    .st_code_bad  (st_code_bad[1])
  );

  vcap_line_fifo u_fifo_1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clock_on  (clock_on),
    .test_mode (test_mode),
    .wr_en     (fifo_wr_en[1]),
    .wr_pad    (fifo_wr_pad[1]),
    .wr_data   (fifo_wr_data[63:32]),
    .free      (fifo_free[19:10]),
    .rd_en     (fifo_rd_en[1]),
    .rd_last   (fifo_rd_last[1]),
    .rd_data   (fifo_rd_data[63:32]),
    .not_empty (fifo_not_empty[1]),
    .bist_sel  (fifo_bist_sel[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  vcap_capture u_capture_2 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clock_on     (clock_on),
    .test_mode    (test_mode),
    .vid_clk_pin  (vid_clk[2]),
    .vid_data_pin (vid_data[23:16]),
    .enable       (capture_enable[2]),
    .fifo_free    (fifo_free[29:20]),
    .fifo_wr_en   (fifo_wr_en[2]),
    .fifo_wr_pad  (fifo_wr_pad[2]),
    .fifo_wr_data (fifo_wr_data[95:64]),
    .busy         (capture_busy[2]),
    .st_drop      (st_drop[2]),
    .st_short     (st_short[2]),
    .st_long      (st_long[2]),
    .st_code_fixed(st_code_fixed[2]),
    .st_code_bad  (st_code_bad[2])
  );

  vcap_line_fifo u_fifo_2 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clock_on  (clock_on),
    .test_mode (test_mode),
    .wr_en     (fifo_wr_en[2]),
    .wr_pad    (fifo_wr_pad[2]),
    .wr_data   (fifo_wr_data[95:64]),
    .free      (fifo_free[29:20]),
    .rd_en     (fifo_rd_en[2]),
    .rd_last   (fifo_rd_last[2]),
    .rd_data   (fifo_rd_data[95:64]),
    .not_empty (fifo_not_empty[2]),
    .bist_sel  (fifo_bist_sel[2]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  vcap_capture u_capture_3 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clock_on     (clock_on),
    .test_mode    (test_mode),
    .vid_clk_pin  (vid_clk[3]),
    .vid_data_pin (vid_data[31:24]),
    .enable       (capture_enable[3]),
    .fifo_free    (fifo_free[39:30]),
    .fifo_wr_en   (fifo_wr_en[3]),
    .fifo_wr_pad  (fifo_wr_pad[3]),
    .fifo_wr_data (fifo_wr_data[127:96]),
    .busy         (capture_busy[3]),
    .st_drop      (st_drop[3]),
    .st_short     (st_short[3]),
    .st_long      (st_long[3]),
    .st_code_fixed(st_code_fixed[3]),
    .st_code_bad  (st_code_bad[3])
  );

  vcap_line_fifo u_fifo_3 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clock_on  (clock_on),
    .test_mode (test_mode),
    .wr_en     (fifo_wr_en[3]),
    .wr_pad    (fifo_wr_pad[3]),
    .wr_data   (fifo_wr_data[127:96]),
    .free      (fifo_free[39:30]),
    .rd_en     (fifo_rd_en[3]),
    .rd_last   (fifo_rd_last[3]),
    .rd_data   (fifo_rd_data[127:96]),
    .not_empty (fifo_not_empty[3]),
    .bist_sel  (fifo_bist_sel[3]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  vcap_capture u_capture_4 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clock_on     (clock_on),
    .test_mode    (test_mode),
    .vid_clk_pin  (vid_clk[4]),
    .vid_data_pin (vid_data[39:32]),
    .enable       (capture_enable[4]),
    .fifo_free    (fifo_free[49:40]),
    .fifo_wr_en   (fifo_wr_en[4]),
    .fifo_wr_pad  (fifo_wr_pad[4]),
    .fifo_wr_data (fifo_wr_data[159:128]),
    .busy         (capture_busy[4]),
    .st_drop      (st_drop[4]),
    .st_short     (st_short[4]),
    .st_long      (st_long[4]),
    .st_code_fixed(st_code_fixed[4]),
    .st_code_bad  (st_code_bad[4])
  );

  vcap_line_fifo u_fifo_4 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clock_on  (clock_on),
    .test_mode (test_mode),
    .wr_en     (fifo_wr_en[4]),
    .wr_pad    (fifo_wr_pad[4]),
    .wr_data   (fifo_wr_data[159:128]),
    .free      (fifo_free[49:40]),
    .rd_en     (fifo_rd_en[4]),
    .rd_last   (fifo_rd_last[4]),
    .rd_data   (fifo_rd_data[159:128]),
    .not_empty (fifo_not_empty[4]),
    .bist_sel  (fifo_bist_sel[4]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  vcap_capture u_capture_5 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clock_on     (clock_on),
    .test_mode    (test_mode),
    .vid_clk_pin  (vid_clk[5]),
    .vid_data_pin (vid_data[47:40]),
    .enable       (capture_enable[5]),
    .fifo_free    (fifo_free[59:50]),
    .fifo_wr_en   (fifo_wr_en[5]),
    .fifo_wr_pad  (fifo_wr_pad[5]),
    .fifo_wr_data (fifo_wr_data[191:160]),
    .busy         (capture_busy[5]),
    .st_drop      (st_drop[5]),
    .st_short     (st_short[5]),
    .st_long      (st_long[5]),
    .st_code_fixed(st_code_fixed[5]),
    .st_code_bad  (st_code_bad[5])
  );

  vcap_line_fifo u_fifo_5 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clock_on  (clock_on),
    .test_mode (test_mode),
    .wr_en     (fifo_wr_en[5]),
    .wr_pad    (fifo_wr_pad[5]),
    .wr_data   (fifo_wr_data[191:160]),
    .free      (fifo_free[59:50]),
    .rd_en     (fifo_rd_en[5]),
    .rd_last   (fifo_rd_last[5]),
    .rd_data   (fifo_rd_data[191:160]),
    .not_empty (fifo_not_empty[5]),
    .bist_sel  (fifo_bist_sel[5]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  vcap_capture u_capture_6 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clock_on     (clock_on),
    .test_mode    (test_mode),
    .vid_clk_pin  (vid_clk[6]),
    .vid_data_pin (vid_data[55:48]),
    .enable       (capture_enable[6]),
    .fifo_free    (fifo_free[69:60]),
    .fifo_wr_en   (fifo_wr_en[6]),
    .fifo_wr_pad  (fifo_wr_pad[6]),
    .fifo_wr_data (fifo_wr_data[223:192]),
    .busy         (capture_busy[6]),
    .st_drop      (st_drop[6]),
    .st_short     (st_short[6]),
    .st_long      (st_long[6]),
    .st_code_fixed(st_code_fixed[6]),
    .st_code_bad  (st_code_bad[6])
  );

  vcap_line_fifo u_fifo_6 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clock_on  (clock_on),
    .test_mode (test_mode),
    .wr_en     (fifo_wr_en[6]),
    .wr_pad    (fifo_wr_pad[6]),
    .wr_data   (fifo_wr_data[223:192]),
    .free      (fifo_free[69:60]),
    .rd_en     (fifo_rd_en[6]),
    .rd_last   (fifo_rd_last[6]),
    .rd_data   (fifo_rd_data[223:192]),
    .not_empty (fifo_not_empty[6]),
    .bist_sel  (fifo_bist_sel[6]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  vcap_capture u_capture_7 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clock_on     (clock_on),
    .test_mode    (test_mode),
    .vid_clk_pin  (vid_clk[7]),
    .vid_data_pin (vid_data[63:56]),
    .enable       (capture_enable[7]),
    .fifo_free    (fifo_free[79:70]),
    .fifo_wr_en   (fifo_wr_en[7]),
    .fifo_wr_pad  (fifo_wr_pad[7]),
    .fifo_wr_data (fifo_wr_data[255:224]),
    .busy         (capture_busy[7]),
    .st_drop      (st_drop[7]),
    .st_short     (st_short[7]),
    .st_long      (st_long[7]),
    .st_code_fixed(st_code_fixed[7]),
    .st_code_bad  (st_code_bad[7])
  );

  vcap_line_fifo u_fifo_7 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clock_on  (clock_on),
    .test_mode (test_mode),
    .wr_en     (fifo_wr_en[7]),
    .wr_pad    (fifo_wr_pad[7]),
    .wr_data   (fifo_wr_data[255:224]),
    .free      (fifo_free[79:70]),
    .rd_en     (fifo_rd_en[7]),
    .rd_last   (fifo_rd_last[7]),
    .rd_data   (fifo_rd_data[255:224]),
    .not_empty (fifo_not_empty[7]),
    .bist_sel  (fifo_bist_sel[7]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  vcap_capture u_capture_8 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clock_on     (clock_on),
    .test_mode    (test_mode),
    .vid_clk_pin  (vid_clk[8]),
    .vid_data_pin (vid_data[71:64]),
    .enable       (capture_enable[8]),
    .fifo_free    (fifo_free[89:80]),
    .fifo_wr_en   (fifo_wr_en[8]),
    .fifo_wr_pad  (fifo_wr_pad[8]),
    .fifo_wr_data (fifo_wr_data[287:256]),
    .busy         (capture_busy[8]),
    .st_drop      (st_drop[8]),
    .st_short     (st_short[8]),
    .st_long      (st_long[8]),
    .st_code_fixed(st_code_fixed[8]),
    .st_code_bad  (st_code_bad[8])
  );

  vcap_line_fifo u_fifo_8 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clock_on  (clock_on),
    .test_mode (test_mode),
    .wr_en     (fifo_wr_en[8]),
    .wr_pad    (fifo_wr_pad[8]),
    .wr_data   (fifo_wr_data[287:256]),
    .free      (fifo_free[89:80]),
    .rd_en     (fifo_rd_en[8]),
    .rd_last   (fifo_rd_last[8]),
    .rd_data   (fifo_rd_data[287:256]),
    .not_empty (fifo_not_empty[8]),
    .bist_sel  (fifo_bist_sel[8]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  vcap_capture u_capture_9 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clock_on     (clock_on),
    .test_mode    (test_mode),
    .vid_clk_pin  (vid_clk[9]),
    .vid_data_pin (vid_data[79:72]),
    .enable       (capture_enable[9]),
    .fifo_free    (fifo_free[99:90]),
    .fifo_wr_en   (fifo_wr_en[9]),
    .fifo_wr_pad  (fifo_wr_pad[9]),
    .fifo_wr_data (fifo_wr_data[319:288]),
    .busy         (capture_busy[9]),
    .st_drop      (st_drop[9]),
    .st_short     (st_short[9]),
    .st_long      (st_long[9]),
    .st_code_fixed(st_code_fixed[9]),
    .st_code_bad  (st_code_bad[9])
  );

  vcap_line_fifo u_fifo_9 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clock_on  (clock_on),
    .test_mode (test_mode),
    .wr_en     (fifo_wr_en[9]),
    .wr_pad    (fifo_wr_pad[9]),
    .wr_data   (fifo_wr_data[319:288]),
    .free      (fifo_free[99:90]),
    .rd_en     (fifo_rd_en[9]),
    .rd_last   (fifo_rd_last[9]),
    .rd_data   (fifo_rd_data[319:288]),
    .not_empty (fifo_not_empty[9]),
    .bist_sel  (fifo_bist_sel[9]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  // SCALER LANES
  logic [9:0]  lane_busy;
  logic [1:0]  coef_we;
  logic [3:0]  coef_phase;
  logic [2:0]  coef_tap;
  logic [9:0]  coef_wdata;
  logic [19:0] coef_rdata;
  logic [1:0]  lane_valid;
  logic [5:0]  lane_chan;
  logic [3:0]  lane_kind;
  logic [63:0] lane_data;
  logic [9:0]  pk_space;

  vcap_lane #(
    .TAPS(TAPS)
  ) u_lane_0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .clock_on      (clock_on),
    .test_mode     (test_mode),
    .hold          (mbist_active),
    .fifo_rd_en    (fifo_rd_en[4:0]),
    .fifo_rd_last  (fifo_rd_last[4:0]),
    .fifo_rd_data  (fifo_rd_data[159:0]),
    .fifo_not_empty(fifo_not_empty[4:0]),
    .step          (step[79:0]),
    .out_width     (out_width[49:0]),
    .coef_we       (coef_we[0]),
    .coef_phase    (coef_phase),
    .coef_tap      (coef_tap),
    .coef_wdata    (coef_wdata),
    .coef_rd_phase (coef_phase),
    .coef_rd_tap   (coef_tap),
    .coef_rdata    (coef_rdata[9:0]),
    .out_valid     (lane_valid[0]),
    .out_chan      (lane_chan[2:0]),
    .out_kind      (lane_kind[1:0]),
    .out_data      (lane_data[31:0]),
    .pk_space      (pk_space[4:0]),
    .busy          (lane_busy[4:0])
  );

  vcap_lane #(
    .TAPS(TAPS)
  ) u_lane_1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .clock_on      (clock_on),
    .test_mode     (test_mode),
    .hold          (mbist_active),
    .fifo_rd_en    (fifo_rd_en[9:5]),
    .fifo_rd_last  (fifo_rd_last[9:5]),
    .fifo_rd_data  (fifo_rd_data[319:160]),
    .fifo_not_empty(fifo_not_empty[9:5]),
    .step          (step[159:80]),
    .out_width     (out_width[99:50]),
    .coef_we       (coef_we[1]),
    .coef_phase    (coef_phase),
    .coef_tap      (coef_tap),
    .coef_wdata    (coef_wdata),
    .coef_rd_phase (coef_phase),
    .coef_rd_tap   (coef_tap),
    .coef_rdata    (coef_rdata[19:10]),
    .out_valid     (lane_valid[1]),
    .out_chan      (lane_chan[5:3]),
    .out_kind      (lane_kind[3:2]),
    .out_data      (lane_data[63:32]),
    .pk_space      (pk_space[9:5]),
    .busy          (lane_busy[9:5])
  );

  // PACKERS, ARBITER AND AXI MASTER
  logic [9:0] packer_busy;
  logic [9:0] axi_busy;
  logic [9:0] slot_ready;
  logic       grant_valid;
  logic [3:0] grant_chan;
  logic [2:0] outstanding;
  logic [1:0] grant_slot;
  logic [49:0] grant_addr;
  logic [7:0] grant_len;
  logic [1:0] grant_half;
  logic [1:0] grant_tag;
  logic [9:0] tag_now;
  logic [1:0] rd_req;
  logic [7:0] rd_addr;
  logic       rd_last;
  logic [1:0] rd_ack;

  vcap_packer #(
    .LANE(0)
  ) u_packer_0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .clock_on   (clock_on),
    .test_mode  (test_mode),
    .lane_valid (lane_valid[0]),
    .lane_chan  (lane_chan[2:0]),
    .lane_kind  (lane_kind[1:0]),
    .lane_data  (lane_data[31:0]),
    .pk_space   (pk_space[4:0]),
    .frame_base (frame_base[124:0]),
    .line_stride(line_stride[44:0]),
    .bist_sel   (buf_bist_sel[0]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[7:0]),
    .bist_din   (bist_din),
    .slot_ready (slot_ready[4:0]),
    .grant_valid(grant_valid),
    .grant_chan (grant_chan),
    .grant_slot (grant_slot[0]),
    .grant_addr (grant_addr[24:0]),
    .grant_len  (grant_len[3:0]),
    .grant_half (grant_half[0]),
    .grant_tag  (grant_tag[0]),
    .tag_now    (tag_now[4:0]),
    .rd_req     (rd_req[0]),
    .rd_addr    (rd_addr),
    .rd_last    (rd_last),
    .rd_ack     (rd_ack[0]),
    .rd_data    (buf_dout[63:0]),
    .busy       (packer_busy[4:0])
  );

  vcap_packer #(
    .LANE(1)
  ) u_packer_1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .clock_on   (clock_on),
    .test_mode  (test_mode),
    .lane_valid (lane_valid[1]),
    .lane_chan  (lane_chan[5:3]),
    .lane_kind  (lane_kind[3:2]),
    .lane_data  (lane_data[63:32]),
    .pk_space   (pk_space[9:5]),
    .frame_base (frame_base[249:125]),
    .line_stride(line_stride[89:45]),
    .bist_sel   (buf_bist_sel[1]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[7:0]),
    .bist_din   (bist_din),
    .slot_ready (slot_ready[9:5]),
    .grant_valid(grant_valid),
    .grant_chan (grant_chan),
    .grant_slot (grant_slot[1]),
    .grant_addr (grant_addr[49:25]),
    .grant_len  (grant_len[7:4]),
    .grant_half (grant_half[1]),
    .grant_tag  (grant_tag[1]),
    .tag_now    (tag_now[9:5]),
    .rd_req     (rd_req[1]),
    .rd_addr    (rd_addr),
    .rd_last    (rd_last),
    .rd_ack     (rd_ack[1]),
    .rd_data    (buf_dout[127:64]),
    .busy       (packer_busy[9:5])
  );

  vcap_arbiter u_arbiter (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .clock_on   (clock_on),
    .test_mode  (test_mode),
    .hold       (mbist_active),
    .slot_ready (slot_ready),
    .outstanding(outstanding),
    .grant_valid(grant_valid),
    .grant_chan (grant_chan)
  );

  vcap_axi_wr u_axi_wr (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clock_on     (clock_on),
    .test_mode    (test_mode),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awlock   (axi_awlock),
    .axi_awcache  (axi_awcache),
    .axi_awprot   (axi_awprot),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .grant_valid  (grant_valid),
    .grant_chan   (grant_chan),
    .outstanding  (outstanding),
    .grant_slot   (grant_slot),
    .grant_addr   (grant_addr),
    .grant_len    (grant_len),
    .grant_half   (grant_half),
    .grant_tag    (grant_tag),
    .tag_now      (tag_now),
    .rd_req       (rd_req),
    .rd_addr      (rd_addr),
    .rd_last      (rd_last),
    .rd_ack       (rd_ack),
    .rd_data      (buf_dout),
    .irq_set      (irq_set),
    .bresp_err_set(bresp_err_set),
    .stray_set    (stray_set),
    .busy         (axi_busy)
  );

  assign busy = capture_busy | fifo_not_empty | lane_busy | packer_busy | axi_busy;

  // REGISTERS AND APB BRIDGE
  logic        req;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        req_write;
  logic        ack;
  logic [31:0] resp_rdata;
  logic        resp_err;

  vcap_apb u_apb (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .core_rst_n (core_rst_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr[11:2]),
    .pwdata     (apb_pwdata),
    .pstrb      (apb_pstrb),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .req        (req),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_strb   (req_strb),
    .req_write  (req_write),
    .ack        (ack),
    .resp_rdata (resp_rdata),
    .resp_err   (resp_err)
  );

  vcap_regs #(
    .TAPS(TAPS)
  ) u_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .req          (req),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_strb     (req_strb),
    .req_write    (req_write),
    .ack          (ack),
    .resp_rdata   (resp_rdata),
    .resp_err     (resp_err),
    .ch_enable    (ch_enable),
    .frame_base   (frame_base),
    .line_stride  (line_stride),
    .step         (step),
    .out_width    (out_width),
    .clock_on     (clock_on),
    .coef_we      (coef_we),
    .coef_phase   (coef_phase),
    .coef_tap     (coef_tap),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata),
    .busy         (busy),
    .st_drop      (st_drop),
    .st_short     (st_short),
    .st_long      (st_long),
    .st_code_fixed(st_code_fixed),
    .st_code_bad  (st_code_bad),
    .irq_set      (irq_set),
    .bresp_err_set(bresp_err_set),
    .stray_set    (stray_set),
    .irq          (irq)
  );

  // MEMORY SELF TEST
  vcap_mbist u_mbist (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .clock_on (clock_on),
    .test_mode(test_mode),
    .mbist_en (mbist_active),
    .done     (mbist_done),
    .fail     (mbist_fail),
    .fifo_sel (fifo_bist_sel),
    .buf_sel  (buf_bist_sel),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .fifo_dout(fifo_rd_data),
    .buf_dout (buf_dout)
  );

endmodule
