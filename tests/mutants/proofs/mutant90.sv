`include "chain_ports.svh"
`include "chain_pair.svh"

module mutant90_proof (
  `CHAIN_INPUT_PORTS
);

  `CHAIN_PAIR
  `SHARE_CHAIN_ACCESSES

  // Set after flattening, by the comparison of every register pair that share_state.py adds.
  (* keep *) wire state_same;

  // Registers that each copy keeps: lane 0's write flag and the buf0 address and write data.
  wire pair_same = gold.u_lane0.pair_ready == mutant.u_lane0.pair_ready;
  wire address_same = gold.u_buffer.macro_address0 == mutant.u_buffer.macro_address0;
  wire wdata_same = gold.u_buffer.macro_wdata0 == mutant.u_buffer.macro_wdata0;

  // POWER-UP
  // Both copies power up alike, and the run starts in reset.
  wire init;

  initial_step u_init (.step(init));

  always_comb begin
    if (init) begin
      assume (!rst_n);
      assume (state_same && pair_same && address_same && wdata_same);
    end
  end

  // PROPERTIES
  // In a reset cycle the flag of the mutant may still be set, and the buffer then loads lane 0's
  // address and data for buf0 while the macro stays disabled. The next access loads them again.
  wire enabled = gold.u_buffer.macro_enable[0];

  always_comb begin
    assert (gold_outputs == mutant_outputs);
    assert (state_same);
    if (rst_n) begin
      assert (pair_same);
    end
    if (enabled) begin
      assert (address_same);
    end
    if (enabled && gold.u_buffer.macro_write[0]) begin
      assert (wdata_same);
    end
  end

endmodule
