// Our own behavioural model of the kit cell ICGx1_ASAP7_75t_R, for Icarus
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
   output GCLK;
   input  ENA, SE, CLK;

   reg enable_latched;

   // latch open while CLK is low
   always @(CLK or ENA or SE)
      if (!CLK)
         enable_latched = ENA | SE;

   assign GCLK = CLK & enable_latched;

endmodule
