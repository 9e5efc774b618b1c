// Endpoint count netlists

// One register whose output port has no output delay
module one_open (clk, d, q);
  input clk, d;
  output q;
  DFFHQNx1_ASAP7_75t_R held (.CLK(clk), .D(d), .QN(q));
endmodule

// Two registers whose output ports have no output delay
module two_open (clk, d, q, r);
  input clk, d;
  output q, r;
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(q));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(d), .QN(r));
endmodule
