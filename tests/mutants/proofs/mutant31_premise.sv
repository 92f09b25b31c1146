`include "chain_ports.svh"
`include "kernel_tail.svh"

module mutant31_premise #(
  parameter CHAIN = 1
) (
  `CHAIN_INPUT_PORTS
);

  wire scan_en = 1'b0;
  wire scan_mode = 1'b0;

  `CHAIN_OUTPUT_WIRES

  ofdm_chain #(.CHAIN(CHAIN), .LANES(2)) chain (.*);

  `include "pass_timeline.svh"

  // KERNEL SWEEP
  // The store takes go with the lanes at age 48. Its phase and word count step down one a cycle
  // from 3 - s + 4 * 1025, s being the low bits of the start value, so the last fetch is the edge
  // to age 4148 - s.
  wire chain_clk = chain.chain_clk;
  wire [1:0] start_low = 2'd0 - chain.u_pass.position[1:0];
  wire [13:0] last_fetch_age = 14'd4148 - {12'd0, start_low};
  wire [13:0] kernel_left = {10'd0, chain.u_kernel.phase} + {chain.u_kernel.words_left, 2'd0};

  `KERNEL_TAIL(chain.u_kernel, chain_clk, rst_n)

  always_comb begin
    if (rst_n) begin
      assert (chain.u_pass.pass_running == (correcting || sweeping));
      if (chain.u_kernel.sweeping) begin
        assert (sweeping && since_start >= 14'd48 && since_start < last_fetch_age);
        assert (kernel_left + since_start == last_fetch_age + 14'd3);
        assert (chain.u_kernel.gate_enable);
      end
      if (sweeping && since_start >= 14'd48 && since_start < last_fetch_age) begin
        assert (chain.u_kernel.sweeping);
      end
      if (chain.u_pass.go) begin
        assert (!chain.u_kernel.sweeping && chain.u_kernel.gate_enable);
      end
      assert (tail <= 4'd8);
      if (tail <= 4'd7) begin
        assert (sweeping && since_start == last_fetch_age + {10'd0, tail});
      end
      if (stale && sweeping && since_start >= 14'd48) begin
        assert (since_start >= last_fetch_age + 14'd7 || chain.u_kernel.words_left >= 12'd1024);
      end
    end
  end

  // PREMISE
  // Up to seven edges after the last fetch no sweep starts and no bus access is served, and no
  // lane reads a kernel word while the lane registers are stale.
  always_comb begin
    if (rst_n) begin
      if (in_tail) begin
        assert (!chain.u_kernel.go && !chain.u_kernel.bus_serve);
      end
      if (stale) begin
        assert (!(chain.u_lane0.kernel_now && chain.u_lane0.gate_enable));
        assert (!(chain.g_lane1.u_lane1.kernel_now && chain.g_lane1.u_lane1.gate_enable));
      end
    end
  end

endmodule
