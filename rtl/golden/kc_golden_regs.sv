// Register decoder of the golden image, with the link-rx reads through a handshake.
module kc_golden_regs
  import kc_pkg::*;
(
  input  logic                   clk,             // osc
  input  logic                   rst,

  input  logic                   bus_read,
  input  logic                   bus_write,
  input  logic [REG_ADDR_W-1:0]  bus_addr,
  input  logic [31:0]            bus_wdata,
  output logic                   bus_rvalid,
  output logic [31:0]            bus_rdata,
  input  logic                   slave_error,     // malformed transaction

  output logic                   flash_read,      // 0x050 .. 0x05F
  output logic                   flash_write,
  input  logic [31:0]            flash_rdata,
  input  logic                   flash_error,

  input  logic [2:0]             status_in,       // {lrx in reset, right lock, left lock}, osc
  input  logic [LINKS-1:0]       link_aligned,    // osc

  input  logic                   lrx_clk,
  input  logic                   lrx_rst,
  input  logic [LINKS-1:0][7:0][15:0] link_values  // lrx: counters 0 .. 6, [7] eye
);

  localparam logic [31:0] ID = 32'h4B43_0201;     // golden image, map version 1

  localparam int ANSWER_LIMIT = 48;               // osc cycles before a link-rx read returns 0

  // DECODE
  logic is_flash, is_link;

  assign is_flash = bus_addr[9:4] == 6'h05;
  assign is_link  = (bus_addr >= 10'h100 && bus_addr < 10'h160 && bus_addr[2:0] != 3'd7)
                    || (bus_addr >= 10'h060 && bus_addr < 10'h06C);

  assign flash_read  = bus_read && is_flash;
  assign flash_write = bus_write && is_flash;

  // STICKY STATUS
  logic             void_read;
  logic             host_error;
  logic             void_set;
  logic [LINKS-1:0] aligned_seen;
  logic [LINKS-1:0] lost_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      void_read    <= 1'b0;
      host_error   <= 1'b0;
      aligned_seen <= '0;
      lost_seen    <= '0;
    end else begin
      aligned_seen <= link_aligned;
      lost_seen    <= lost_seen | (aligned_seen & ~link_aligned);
      if (void_set) void_read <= 1'b1;
      if (slave_error || flash_error) host_error <= 1'b1;
      if (bus_write && bus_addr == 10'h002) begin
        if (bus_wdata[17]) void_read  <= 1'b0;
        if (bus_wdata[18]) host_error <= 1'b0;
      end
      if (bus_write && bus_addr == 10'h022) lost_seen <= lost_seen & ~bus_wdata[LINKS-1:0];
    end
  end

  logic unused;
  assign unused = ^{bus_wdata[31:19], bus_wdata[16:LINKS]};

  // LINK-RX READ
  // The link and item stay still from the request toggle until the answer toggle returns, and
  // the held value stays still until the next request, so both cross as quasi-static words.
  logic [3:0]  read_link;
  logic [2:0]  read_item;
  logic        request;
  logic        request_seen;                      // lrx
  logic        request_done;                      // lrx
  logic        answer;                            // lrx
  logic        answer_seen;
  logic        answer_done;
  logic [15:0] held;                              // lrx
  logic        waiting;
  logic [5:0]  wait_cycles;

  kc_sync #(.W(1)) request_sync (.clk(lrx_clk), .rst(lrx_rst), .d(request), .q(request_seen));

  // Each link picks its item beside its receiver, and the link is picked a cycle later, so no
  // path from a receiver crosses the die through the whole selection.
  logic [LINKS-1:0][15:0] item_values;            // lrx
  logic                   capture;                // lrx

  always_ff @(posedge lrx_clk) begin
    for (int link = 0; link < LINKS; link++) item_values[link] <= link_values[link][read_item];
  end

  always_ff @(posedge lrx_clk) begin
    if (lrx_rst) begin
      request_done <= 1'b0;
      capture      <= 1'b0;
      answer       <= 1'b0;
      held         <= '0;
    end else begin
      request_done <= request_seen;
      capture      <= request_seen != request_done;
      if (capture) begin
        held   <= item_values[read_link];
        answer <= !answer;
      end
    end
  end

  kc_sync #(.W(1)) answer_sync (.clk, .rst, .d(answer), .q(answer_seen));

  // A read that finds the link-rx domain in reset or without its clock returns 0 and sets
  // void_read, as a core read does in the main image.
  always_ff @(posedge clk) begin
    if (rst) begin
      request     <= 1'b0;
      answer_done <= 1'b0;
      waiting     <= 1'b0;
      wait_cycles <= '0;
      read_link   <= '0;
      read_item   <= '0;
    end else begin
      answer_done <= answer_seen;
      if (bus_read && is_link && !waiting) begin
        waiting     <= 1'b1;
        wait_cycles <= '0;
        request     <= !request;
        read_link   <= bus_addr[8] ? 4'(bus_addr[6:3]) : 4'(bus_addr[3:0]);
        read_item   <= bus_addr[8] ? bus_addr[2:0] : 3'd7;
      end else if (waiting) begin
        wait_cycles <= wait_cycles + 6'd1;
        if (answer_seen != answer_done || wait_cycles == 6'(ANSWER_LIMIT)) waiting <= 1'b0;
      end
    end
  end

  assign void_set = waiting && answer_seen == answer_done && wait_cycles == 6'(ANSWER_LIMIT);

  // READ DATA
  logic        flash_pending;
  logic        local_valid;
  logic [31:0] local_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      flash_pending <= 1'b0;
      local_valid   <= 1'b0;
      local_data    <= '0;
    end else begin
      flash_pending <= flash_read;
      local_valid   <= bus_read && !is_flash && !is_link;
      if (bus_read) begin
        unique case (bus_addr)
          10'h000: local_data <= ID;
          10'h001: local_data <= {13'd0, host_error, void_read, 12'd0, status_in[2], 2'd0,
                                  status_in[1:0]};
          10'h020: local_data <= 32'(link_aligned);
          10'h022: local_data <= 32'(lost_seen);
          default: local_data <= '0;
        endcase
      end
    end
  end

  always_comb begin
    bus_rvalid = 1'b0;
    bus_rdata  = '0;
    if (flash_pending) begin
      bus_rvalid = 1'b1;
      bus_rdata  = flash_rdata;
    end else if (local_valid) begin
      bus_rvalid = 1'b1;
      bus_rdata  = local_data;
    end else if (waiting && answer_seen != answer_done) begin
      bus_rvalid = 1'b1;
      bus_rdata  = read_item == 3'd7 ? {15'd0, link_aligned[read_link], held} : 32'(held);
    end else if (void_set) begin
      bus_rvalid = 1'b1;
    end
  end

endmodule
