// Low-VT clock gate for simulation: the kit's Verilog has the regular-VT cell only
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK(GCLK),
    .ENA (ENA),
    .SE  (SE),
    .CLK (CLK)
  );

endmodule
