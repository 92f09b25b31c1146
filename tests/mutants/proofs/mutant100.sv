`include "chain_ports.svh"
`include "chain_pair.svh"

module mutant100_proof (
  `CHAIN_INPUT_PORTS
);

  `CHAIN_PAIR
  `SHARE_CHAIN_ACCESSES

  // Set after flattening, by the comparison of every register pair that share_state.py adds.
  (* keep *) wire state_same;

  // POWER-UP
  // Both copies power up alike, and the run starts in reset.
  wire init;
  wire gold_done = gold.g_lane1.u_lane1.done;
  wire mutant_done = mutant.g_lane1.u_lane1.done;

  initial_step u_init (.step(init));

  always_comb begin
    if (init) begin
      assume (!rst_n);
      assume (state_same && gold_done == mutant_done);
    end
  end

  // PREMISE
  // Proven on the chain by mutant100_premise.
  always_comb begin
    if (rst_n) begin
      assume (!gold.g_lane1.u_lane1.p_valid || gold.g_lane1.u_lane1.p_last || gold.g_lane1.u_lane1.s_valid);
      if (gold.u_pass.state == 3'd5 && gold.u_lane0.done) begin
        assume (gold_done);
      end
    end
  end

  // PROPERTIES
  // Lane 1 of the mutant reports done after every sample. The extra reports fall inside its
  // sweep, while the power stage still keeps the lane busy and lane 0 has not reported.
  always_comb begin
    assert (gold_outputs == mutant_outputs);
    assert (state_same);
    if (gold_done) begin
      assert (mutant_done);
    end
    if (mutant_done && !gold_done) begin
      assert (gold.g_lane1.u_lane1.p_valid);
    end
  end

endmodule
