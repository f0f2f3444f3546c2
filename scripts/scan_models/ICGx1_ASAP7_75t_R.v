// ICGx1 from its Liberty statetable, which read_liberty skips
module ICGx1_ASAP7_75t_R (ENA, SE, CLK, GCLK);
  input ENA;
  input SE;
  input CLK;
  output GCLK;

  reg IQ;

  always @(CLK or ENA or SE)
    if (!CLK)
      IQ = ENA | SE;

  assign GCLK = CLK & IQ;
endmodule
