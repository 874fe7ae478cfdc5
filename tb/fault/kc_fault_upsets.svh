  import "DPI-C" function void kc_fault_start();
  import "DPI-C" function int kc_fault_ff_target();
  import "DPI-C" function int kc_fault_ram_target();
  import "DPI-C" function void kc_fault_output(input int value);
  import "DPI-C" function void kc_fault_finish();

  // UPSET TARGETS
  // The cells compare their own number with these. A flip-flop target holds for longer than the
  // slowest clock period, a RAM target until its cell has taken it.
  logic [31:0] fault_ff = 0;
  logic [31:0] fault_ram = 0;

  initial begin
    kc_fault_start();
    forever begin
      #2000;
      fault_ff = kc_fault_ff_target();
      fault_ram = kc_fault_ram_target();
    end
  end

  // OUTPUT STREAM
  always @(link_out) kc_fault_output(32'(link_out));

  final kc_fault_finish();
