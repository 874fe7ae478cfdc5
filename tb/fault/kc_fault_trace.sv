// Output line stream of the RTL model, hashed per microsecond for comparison between runs.
module kc_fault_trace (
  input logic [11:0] link_out
);

  import "DPI-C" function void kc_fault_start();
  import "DPI-C" function void kc_fault_output(input int value);
  import "DPI-C" function void kc_fault_finish();

  initial kc_fault_start();

  always @(link_out) kc_fault_output(32'(link_out));

  final kc_fault_finish();

endmodule

bind kc_top kc_fault_trace fault_trace (.link_out);
