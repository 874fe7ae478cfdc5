// ECC log entry format shared by the collectors and the log.
package kc_scrub_pkg;

  localparam int ENTRY_W = 29;
  localparam int STEP_W  = 5;     // events of one lane in one cycle

  function automatic logic [ENTRY_W-1:0] ecc_entry(input kc_pkg::ecc_event_t record,
                                                   input logic [1:0] lane);
    return {record.dbe, record.scrub, lane, record.ram_class, record.unit, record.addr, 5'd0};
  endfunction

endpackage
