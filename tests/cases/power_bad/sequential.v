module vcap (clk, d, e, q);
  input clk;
  input d;
  input e;
  output q;
  wire stage;

  sg13g2_sdfrbpq_1 first (.Q(stage), .CLK(clk), .D(d), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));
  sg13g2_dlhq_1 second (.Q(q), .GATE(e), .D(stage));
endmodule
