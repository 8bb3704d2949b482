// Synthesized stand-in: one data macro and two cells
module trc (clk, req_valid);
  input clk;
  input req_valid;
  wire q;
  fakeram_256x128 u_bank0_ram (.clk(clk));
  DFFHQNx1_ASAP7_75t_L flop (.CLK(clk), .D(req_valid), .QN(q));
  INVx1_ASAP7_75t_L inverter (.A(q));
endmodule
