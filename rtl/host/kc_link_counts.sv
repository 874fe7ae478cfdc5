// Good packets, dropped packets and losses of one input link, counted in the link-rx domain.
module kc_link_counts (
  input  logic        clk,
  input  logic        rst,
  input  logic        packet,        // the receiver hands over a packet
  input  logic        dropped,       // the receive FIFO refused it
  input  logic        link_up,
  output logic [15:0] good_count,    // wrapping
  output logic [15:0] drop_count,
  output logic [15:0] lost_count
);

  logic link_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      good_count <= '0;
      drop_count <= '0;
      lost_count <= '0;
      link_seen  <= 1'b0;
    end else begin
      good_count <= good_count + 16'(packet);
      drop_count <= drop_count + 16'(dropped);
      lost_count <= lost_count + 16'(link_seen && !link_up);
      link_seen  <= link_up;
    end
  end

endmodule
