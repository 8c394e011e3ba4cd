module vcap (core_clk,
    pclk,
    rst_n,
    presetn,
    test_mode,
    scan_en,
    mbist_en,
    scan_in,
    scan_out);
 input core_clk;
 input pclk;
 input rst_n;
 input presetn;
 input test_mode;
 input scan_en;
 input mbist_en;
 input [8:0] scan_in;
 output [8:0] scan_out;

 sg13g2_sdfrbpq_1 chain_0_flop_0 (.Q(chain_0_q_0),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_0_flop_1 (.Q(chain_0_q_1),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(chain_0_q_0),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_0_flop_2 (.Q(chain_0_q_2),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(chain_0_q_1),
    .D(1'b0),
    .SCE(scan_en));
 assign scan_out[0] = chain_0_q_2;
 sg13g2_sdfrbpq_1 chain_1_flop_0 (.Q(chain_1_q_0),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_1_flop_1 (.Q(chain_1_q_1),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(chain_1_q_0),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_1_flop_2 (.Q(chain_1_q_2),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(chain_1_q_1),
    .D(1'b0),
    .SCE(scan_en));
 assign scan_out[1] = chain_1_q_2;
 sg13g2_sdfrbpq_1 chain_2_flop_0 (.Q(chain_2_q_0),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(scan_in[2]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_buf_1 chain_2_buffer (.A(chain_2_q_0),
    .X(chain_2_q_0_buffered));
 sg13g2_sdfrbpq_1 chain_2_flop_1 (.Q(chain_2_q_1),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(chain_2_q_0_buffered),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_2_flop_2 (.Q(chain_2_q_2),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(chain_2_q_1),
    .D(1'b0),
    .SCE(scan_en));
 assign scan_out[2] = chain_2_q_2;
 sg13g2_sdfrbpq_1 chain_3_flop_0 (.Q(chain_3_q_0),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(scan_in[3]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_3_flop_1 (.Q(chain_3_q_1),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(chain_3_q_0),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_3_flop_2 (.Q(chain_3_q_2),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(chain_3_q_1),
    .D(1'b0),
    .SCE(scan_en));
 assign scan_out[3] = chain_3_q_2;
 sg13g2_sdfrbpq_1 chain_4_flop_0 (.Q(chain_4_q_0),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(scan_in[4]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_4_flop_1 (.Q(chain_4_q_1),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(chain_4_q_0),
    .D(1'b0),
    .SCE(1'b0));
 sg13g2_sdfrbpq_1 chain_4_flop_2 (.Q(chain_4_q_2),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(chain_4_q_1),
    .D(1'b0),
    .SCE(scan_en));
 assign scan_out[4] = chain_4_q_2;
 sg13g2_sdfrbpq_1 chain_5_flop_0 (.Q(chain_5_q_0),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(scan_in[5]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_5_flop_1 (.Q(chain_5_q_1),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(chain_5_q_0),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_5_flop_2 (.Q(chain_5_q_2),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(chain_5_q_1),
    .D(1'b0),
    .SCE(scan_en));
 assign scan_out[5] = chain_5_q_2;
 sg13g2_sdfrbpq_1 chain_6_flop_0 (.Q(chain_6_q_0),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(scan_in[6]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_6_flop_1 (.Q(chain_6_q_1),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(chain_6_q_0),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_6_flop_2 (.Q(chain_6_q_2),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(chain_6_q_1),
    .D(1'b0),
    .SCE(scan_en));
 assign scan_out[6] = chain_6_q_2;
 sg13g2_sdfrbpq_1 chain_7_flop_0 (.Q(chain_7_q_0),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(scan_in[7]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_7_flop_1 (.Q(chain_7_q_1),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(chain_7_q_0),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_7_flop_2 (.Q(chain_7_q_2),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(chain_7_q_1),
    .D(1'b0),
    .SCE(scan_en));
 assign scan_out[7] = chain_7_q_2;
 sg13g2_sdfrbpq_1 chain_8_flop_0 (.Q(chain_8_q_0),
    .CLK(pclk),
    .RESET_B(presetn),
    .SCD(scan_in[8]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_8_flop_1 (.Q(chain_8_q_1),
    .CLK(pclk),
    .RESET_B(presetn),
    .SCD(chain_8_q_0),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_8_flop_2 (.Q(chain_8_q_2),
    .CLK(pclk),
    .RESET_B(presetn),
    .SCD(chain_8_q_1),
    .D(1'b0),
    .SCE(scan_en));
 assign scan_out[8] = chain_8_q_2;
endmodule
