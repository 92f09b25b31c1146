`include "chain_ports.svh"

module mutant2_premise #(
  parameter CHAIN = 1
) (
  `CHAIN_INPUT_PORTS
);

  wire scan_en = 1'b0;
  wire scan_mode = 1'b0;

  `CHAIN_OUTPUT_WIRES

  ofdm_chain #(.CHAIN(CHAIN), .LANES(2)) chain (.*);

  `include "pass_timeline.svh"

  // PREMISE
  // A drain read of buf0 never meets a lane request to buf1.
  wire drain_low = chain.u_buffer.drain_request[0];
  wire lane_high = chain.u_buffer.lane_request[1];

  always_comb begin
    if (rst_n) begin
      assert (!(drain_low && lane_high));
    end
  end

endmodule
