module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
   output GCLK;
   input  ENA;
   input  SE;
   input  CLK;

   reg    enable_latch;

   // Transparent while CLK is low
   always @(CLK or ENA or SE)
   begin
      if (!CLK)
         enable_latch <= ENA | SE;
   end

   assign GCLK = CLK & enable_latch;

endmodule
