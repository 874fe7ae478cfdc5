// Two registers with a clock delayed through six LUTs, for the hold checks.
module hold_plant #(parameter LATE_CAPTURE = 1) (input clk, input d, output q);
  reg launch = 1'b0, capture = 1'b0;
  wire [6:0] tap;
  wire launch_clk, capture_clk;

  assign tap[0] = clk;
  genvar i;
  generate for (i = 0; i < 6; i = i + 1) begin : g_delay
    (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[i+1]));
  end endgenerate

  assign launch_clk = LATE_CAPTURE ? clk : tap[6];
  assign capture_clk = LATE_CAPTURE ? tap[6] : clk;
  always @(posedge launch_clk) launch <= d;
  always @(posedge capture_clk) capture <= launch;
  assign q = capture;
endmodule
