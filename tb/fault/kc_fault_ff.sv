// ECP5 flip-flop cell of the netlist, with the upset that the fault-injection run asks for.
`timescale 1ps / 1fs

module kc_fault_ff #(
  parameter GSR = "ENABLED",
  parameter [127:0] CEMUX = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET",
  parameter [127:0] LSRMODE = "LSR"
) (
  input        CLK, LSR, CE, DI, M,
  input [31:0] FAULT_ID,                   // this cell's number, a constant
  input [31:0] TARGET,                     // number of the cell to upset
  output reg   Q
);

  wire clock = CLKMUX == "INV" ? ~CLK : CLK;
  wire set_reset = LSRMUX == "INV" ? ~LSR : LSR;
  wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;
  wire reset_value = LSRMODE == "PRLD" ? M : REGSET == "SET";
  wire hit = FAULT_ID != 0 && TARGET == FAULT_ID;

  initial Q = reset_value;

  // The upset inverts the value that the first edge under the target loads, as a hit just after
  // that edge would. Later edges under the same target leave the cell alone. The cell calls no
  // function: Verilator's timing pass stalls on 13,000 instances that do.
  logic done = 1'b0;
  wire  flip = hit && !done;

  generate
    if (SRMODE == "ASYNC") begin : g_async
      always @(posedge clock or posedge set_reset)
        if (set_reset) Q <= reset_value;
        else           Q <= (enable ? DI : Q) ^ flip;
    end else begin : g_sync
      always @(posedge clock)
        Q <= (set_reset ? reset_value : enable ? DI : Q) ^ flip;
    end
  endgenerate

  always @(posedge clock) done <= hit;

endmodule
