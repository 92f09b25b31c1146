`include "top_ports.svh"

module mutant25_proof (
  `TOP_INPUT_PORTS
);

  // COPIES
  // The test pins are low: functional mode.
  wire scan_en = 1'b0;
  wire scan_mode = 1'b0;

  `TOP_CLOCKS

  `TOP_OUTPUT_WIRES(gold)
  `TOP_OUTPUT_WIRES(mutant)

  seabed_ofdm gold (.*, `TOP_OUTPUTS(gold));
  seabed_ofdm_mutant mutant (.*, `TOP_OUTPUTS(mutant));

  `SHARE_ALL_READS

  // Set after flattening, by the comparison of every register pair that share_state.py adds.
  (* keep *) wire state_same;

  // POWER-UP
  // Both copies power up in the same state, so the registers without a reset start equal.
  wire init;

  initial_step u_init (.step(init));

  always_comb begin
    if (init) begin
      assume (state_same);
      assume (gold.u_core_regs.chains == mutant.u_core_regs.chains);
    end
  end

  // PROPERTIES
  // After a core reset the enables differ until the first set lands. No chain reads them before,
  // since the pending flags and the follow pulse stay low until then.
  wire chains_same = gold.u_core_regs.chains == mutant.u_core_regs.chains;

  always_comb begin
    assert (gold_outputs == mutant_outputs);
    assert (state_same);
    if (!chains_same) begin
      assert (!gold.u_core_regs.landed);
      assert (gold.u_core_regs.pending == 2'b00 && !gold.u_core_regs.follow_q);
    end
  end

endmodule
