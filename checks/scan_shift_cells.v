// Behavioral model of the kit's scan flop, for the scan shift simulation
module SDFHx1_ASAP7_75t_L (QN, CLK, D, SE, SI);
  output reg QN;
  input      CLK;
  input      D;
  input      SE;
  input      SI;

  always @(posedge CLK)
    QN <= SE ? !SI : !D;
endmodule
