// cells that get no model from liberty

module bf_icg_model (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

`define ICG_CELL(name) \
  module name (output GCLK, input ENA, input SE, input CLK); \
    bf_icg_model u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK)); \
  endmodule

`define ICG_FLAVOURS(size) \
  `ICG_CELL(ICG``size``_ASAP7_75t_R) \
  `ICG_CELL(ICG``size``_ASAP7_75t_L) \
  `ICG_CELL(ICG``size``_ASAP7_75t_SL)

`ICG_FLAVOURS(x1)
`ICG_FLAVOURS(x2)
`ICG_FLAVOURS(x2p67DC)
`ICG_FLAVOURS(x3)
`ICG_FLAVOURS(x4)
`ICG_FLAVOURS(x4DC)
`ICG_FLAVOURS(x5)
`ICG_FLAVOURS(x5p33DC)
`ICG_FLAVOURS(x6p67DC)
`ICG_FLAVOURS(x8DC)

`define PHYSICAL_CELL(name) \
  module name``_ASAP7_75t_R; endmodule \
  module name``_ASAP7_75t_L; endmodule \
  module name``_ASAP7_75t_SL; endmodule

`PHYSICAL_CELL(TAPCELL)
`PHYSICAL_CELL(TAPCELL_WITH_FILLER)
`PHYSICAL_CELL(FILLER)
`PHYSICAL_CELL(FILLERxp5)
`PHYSICAL_CELL(DECAPx1)
`PHYSICAL_CELL(DECAPx2)
`PHYSICAL_CELL(DECAPx2b)
`PHYSICAL_CELL(DECAPx4)
`PHYSICAL_CELL(DECAPx6)
`PHYSICAL_CELL(DECAPx10)
