// Behavioral model of the ECP5 user drive of the configuration clock pin for simulation.
`timescale 1ps / 1fs

module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);

  // The MCLK pin is not a port of the primitive, so a testbench reads it here.
  wire MCLK = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
