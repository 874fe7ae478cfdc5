// Start of the main image after its check, and return to the golden image.
module kc_boot_control #(
  parameter bit GOLDEN        = 1'b0,
  parameter int SECOND_CYCLES = 25_000_000,   // osc cycles per hold-off second
  parameter int PULSE_CYCLES  = 250           // reconfig_n low, 10 us
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start_request,       // host, key checked
  input  logic        cancel_request,
  input  logic        return_request,
  input  logic        holdoff_load,        // BOOT_HOLDOFF written
  input  logic [15:0] holdoff,             // seconds, 0 never

  input  logic        flash_free,          // no transfer, check or open command
  output logic        mark_start,
  input  logic        check_done,
  input  logic        check_mark_ok,
  input  logic        check_crc_ok,

  output logic [31:0] status,              // BOOT_STATUS
  output logic        reconfig_n
);

  localparam int SECOND_W = $clog2(SECOND_CYCLES);
  localparam int PULSE_W  = $clog2(PULSE_CYCLES + 1);

  // CONTROL STATE
  // Only the check result leads to PULSE in the golden image, and the state is triplicated, so
  // one upset can't start an image that was not checked.
  typedef enum logic [2:0] {
    POWER_UP, HOLDOFF, WAIT_FLASH, CHECKING, PULSE, STARTED, STOPPED
  } boot_t;

  localparam logic [1:0] MARK_CHECKING    = 2'd1;
  localparam logic [1:0] MARK_VALID       = 2'd2;
  localparam logic [1:0] MARK_INVALID     = 2'd3;

  typedef struct packed {
    boot_t        state;
    logic [1:0]   mark;
    logic [15:0]  seconds;       // hold-off left
    logic [PULSE_W-1:0] pulse;   // reconfig_n low cycles left
  } control_t;

  control_t control;
  control_t control_next;

  kc_tmr_reg #(.W($bits(control_t))) control_reg (
    .clk, .rst, .en(1'b1), .d(control_next), .q(control)
  );

  // SECOND TICK
  // The prescaler only sets when a check begins, never whether a start follows it, so it is
  // kept single.
  logic [SECOND_W-1:0] prescale;
  logic                second;

  always_ff @(posedge clk) begin
    if (rst || control.state != HOLDOFF || holdoff_load) prescale <= '0;
    else if (second)                                     prescale <= '0;
    else                                                 prescale <= prescale + 1'b1;
  end

  assign second = prescale == SECOND_W'(SECOND_CYCLES - 1);

  // SEQUENCE
  always_comb begin
    control_next = control;
    mark_start   = 1'b0;

    unique case (control.state)
      POWER_UP:
        if (GOLDEN && holdoff != '0) begin
          control_next.state   = HOLDOFF;
          control_next.seconds = holdoff;
        end else begin
          control_next.state   = STOPPED;
        end

      HOLDOFF:
        if (second) begin
          control_next.seconds = control.seconds - 16'd1;
          if (control.seconds == 16'd1) control_next.state = WAIT_FLASH;
        end

      WAIT_FLASH:
        if (flash_free) begin
          mark_start         = 1'b1;
          control_next.state = CHECKING;
          control_next.mark  = MARK_CHECKING;
        end

      CHECKING:
        if (check_done) begin
          control_next.mark  = check_mark_ok && check_crc_ok ? MARK_VALID : MARK_INVALID;
          control_next.state = check_mark_ok && check_crc_ok ? PULSE : STOPPED;
          control_next.pulse = PULSE_W'(PULSE_CYCLES);
        end

      PULSE: begin
        control_next.pulse = control.pulse - 1'b1;
        if (control.pulse == PULSE_W'(1)) control_next.state = STARTED;
      end

      STARTED, STOPPED: ;

      default: control_next.state = STOPPED;
    endcase

    // host requests
    if (GOLDEN && control.state inside {HOLDOFF, STARTED, STOPPED}) begin
      if (start_request) begin
        control_next.state   = WAIT_FLASH;
        control_next.seconds = '0;
      end else if (cancel_request) begin
        control_next.state   = STOPPED;
        control_next.seconds = '0;
      end else if (holdoff_load) begin
        control_next.state   = holdoff != '0 ? HOLDOFF : STOPPED;
        control_next.seconds = holdoff;
      end
    end

    // The golden image is always at address 0 and needs no check.
    if (!GOLDEN && return_request && control.state == STOPPED) begin
      control_next.state = PULSE;
      control_next.pulse = PULSE_W'(PULSE_CYCLES);
    end
  end

  // OUTPUTS
  // The pin register holds the pulse active high. Every flop wakes up at 0 after configuration,
  // before the first osc edge, and PROGRAMN must not see that as a pulse.
  logic pulse;

  always_ff @(posedge clk) begin
    if (rst) pulse <= 1'b0;
    else     pulse <= control.state == PULSE;
  end

  assign reconfig_n = !pulse;

  assign status = {control.seconds, 13'd0, control.state == HOLDOFF, control.mark};

endmodule
