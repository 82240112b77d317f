// Bad input for the cell model test: a scan flop model whose SE selects D
module SDFHx1_ASAP7_75t_L(CLK, D, QN, SE, SI);
  input CLK;
  input D;
  output QN;
  input SE;
  input SI;
  reg IQN;
  always @(posedge CLK)
    IQN <= #1 ~(SE ? D : SI);
  assign QN = IQN;
endmodule
