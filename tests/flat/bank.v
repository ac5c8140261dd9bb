module bank (clk, d, q);
 input clk;
 input d;
 output q;

 wire a;
 wire b;
 wire c;

 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(a));
 part u_a (.clk(clk), .d(a), .q(b));
 BUFx2_ASAP7_75t_R relay (.A(b), .Y(c));
 part u_b (.clk(clk), .d(c), .q(q));
endmodule
