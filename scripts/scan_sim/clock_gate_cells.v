// Integrated clock gate models for the scan shift simulation

// Enable latch transparent while CLK is low, as in the kit's state table. An unknown ENA with SE high
// still opens the gate, because the OR resolves to 1.
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  reg enable;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
