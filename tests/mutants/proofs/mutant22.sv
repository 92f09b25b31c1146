`include "top_ports.svh"

module mutant22_proof (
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
      assume (gold.strobe_q == mutant.strobe_q);
    end
  end

  // FIRST EDGE AFTER THE CORE RESET
  wire core_released = gold.core_rst_sync_n;
  reg settled;

  always @(posedge core_clk or negedge core_released) begin
    if (!core_released) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  // PROPERTIES
  wire strobe_same = gold.strobe_q == mutant.strobe_q;

  always_comb begin
    assert (gold_outputs == mutant_outputs);
    assert (state_same);
    if (settled) begin
      assert (strobe_same);
    end
    if (!strobe_same) begin
      assert (!gold.u_chain0.u_buffer.full && !gold.u_chain1.u_buffer.full);
      assert (gold.u_core_regs.in_step == 2'b00);
    end
  end

endmodule
