`include "chain_ports.svh"

module mutant100_premise (
  `CHAIN_INPUT_PORTS
);

  wire scan_en = 1'b0;
  wire scan_mode = 1'b0;

  `CHAIN_OUTPUT_WIRES

  ofdm_chain #(.CHAIN(1), .LANES(2)) chain (.*);

  `include "pass_timeline.svh"

  // LANE 1 PIPELINE
  // Reads leave at the even ages 54 to 4148, so samples fill the x stage at every age from 58 to
  // 4153 and the power stage from 61 to 4156, with the last flag on the final sample only.
  wire [13:0] age = since_start;
  wire p_valid = chain.g_lane1.u_lane1.p_valid;
  wire p_last = chain.g_lane1.u_lane1.p_last;
  wire s_valid = chain.g_lane1.u_lane1.s_valid;

  always_comb begin
    if (rst_n) begin
      if (!sweeping) begin
        assert (chain.g_lane1.u_lane1.read_pipe == 3'd0 && !chain.g_lane1.u_lane1.high_pending);
        assert (!chain.g_lane1.u_lane1.x_valid && !chain.g_lane1.u_lane1.y_valid);
        assert (!s_valid && !p_valid && !lane1_done);
      end
      if (sweeping) begin
        assert (chain.g_lane1.u_lane1.read_pipe[0] == (age[0] && age >= 14'd55 && age <= 14'd4149));
        assert (chain.g_lane1.u_lane1.read_pipe[1] == (!age[0] && age >= 14'd56 && age <= 14'd4150));
        assert (chain.g_lane1.u_lane1.read_pipe[2] == (age[0] && age >= 14'd57 && age <= 14'd4151));
        assert (chain.g_lane1.u_lane1.high_pending == (!age[0] && age >= 14'd58 && age <= 14'd4152));
        assert (chain.g_lane1.u_lane1.x_valid == (age >= 14'd58 && age <= 14'd4153));
        assert (chain.g_lane1.u_lane1.y_valid == (age >= 14'd59 && age <= 14'd4154));
        assert (s_valid == (age >= 14'd60 && age <= 14'd4155));
        assert (p_valid == (age >= 14'd61 && age <= 14'd4156));
        if (chain.g_lane1.u_lane1.x_valid) assert (chain.g_lane1.u_lane1.x_last == (age == 14'd4153));
        if (chain.g_lane1.u_lane1.y_valid) assert (chain.g_lane1.u_lane1.y_last == (age == 14'd4154));
        if (s_valid) assert (chain.g_lane1.u_lane1.s_last == (age == 14'd4155));
        if (p_valid) assert (p_last == (age == 14'd4156));
        assert (lane1_done == (age == 14'd4157));
      end

      // PREMISE
      // Lane 1's power stage runs unbroken up to its last sample, and lane 0 never reports a
      // sweep before lane 1.
      assert (!p_valid || p_last || s_valid);
      if (sweeping && lane0_done) begin
        assert (lane1_done);
      end
    end
  end

endmodule
