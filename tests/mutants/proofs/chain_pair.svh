// CHAIN PAIR
// Two copies of chain 1 on the same inputs, with the test pins low.
`define CHAIN_OUTPUTS(side) \
  .cell_ready(side``_cell_ready), .carrier_valid(side``_carrier_valid), .carrier_data(side``_carrier_data), \
  .carrier_last(side``_carrier_last), .ifft_ready(side``_ifft_ready), .gi_valid(side``_gi_valid), \
  .gi_data(side``_gi_data), .gi_last(side``_gi_last), .set_taken(side``_set_taken), \
  .subframe_count(side``_subframe_count), .symbol_number(side``_symbol_number), .fill_done(side``_fill_done), \
  .held_tagged(side``_held_tagged), .held_number(side``_held_number), .ended_valid(side``_ended_valid), \
  .ended_number(side``_ended_number), .at_rest(side``_at_rest), .release_now(side``_release_now), \
  .k_ack(side``_k_ack), .k_rdata(side``_k_rdata), .k_err(side``_k_err), .err_pulse(side``_err_pulse), \
  .kernel_load_active(side``_kernel_load_active), .pass_running(side``_pass_running), \
  .symbol_held(side``_symbol_held), .chain_active(side``_chain_active), .pass_count(side``_pass_count), \
  .pass_max(side``_pass_max), .pass_total(side``_pass_total), .symbols(side``_symbols)

`define CHAIN_OUTPUT_PAIR_WIRES(side) \
  wire side``_cell_ready, side``_carrier_valid, side``_carrier_last, side``_ifft_ready, side``_gi_valid; \
  wire side``_gi_last, side``_set_taken, side``_fill_done, side``_held_tagged, side``_ended_valid; \
  wire side``_at_rest, side``_release_now, side``_k_ack, side``_k_err, side``_kernel_load_active; \
  wire side``_pass_running, side``_symbol_held, side``_chain_active; \
  wire [27:0] side``_carrier_data; \
  wire [31:0] side``_gi_data, side``_k_rdata, side``_symbols; \
  wire [15:0] side``_subframe_count, side``_pass_max; \
  wire [3:0] side``_symbol_number, side``_held_number, side``_ended_number, side``_err_pulse; \
  wire [4:0] side``_pass_count; \
  wire [19:0] side``_pass_total; \
  wire [251:0] side``_outputs = {side``_cell_ready, side``_carrier_valid, side``_carrier_data, \
    side``_carrier_last, side``_ifft_ready, side``_gi_valid, side``_gi_data, side``_gi_last, side``_set_taken, \
    side``_subframe_count, side``_symbol_number, side``_fill_done, side``_held_tagged, side``_held_number, \
    side``_ended_valid, side``_ended_number, side``_at_rest, side``_release_now, side``_k_ack, side``_k_rdata, \
    side``_k_err, side``_err_pulse, side``_kernel_load_active, side``_pass_running, side``_symbol_held, \
    side``_chain_active, side``_pass_count, side``_pass_max, side``_pass_total, side``_symbols};

`define CHAIN_PAIR \
  wire scan_en = 1'b0; \
  wire scan_mode = 1'b0; \
  `CHAIN_OUTPUT_PAIR_WIRES(gold) \
  `CHAIN_OUTPUT_PAIR_WIRES(mutant) \
  ofdm_chain #(.CHAIN(1), .LANES(2)) gold (.*, `CHAIN_OUTPUTS(gold)); \
  ofdm_chain_mutant #(.CHAIN(1), .LANES(2)) mutant (.*, `CHAIN_OUTPUTS(mutant));

// MACRO READS
// A read returns the same word to both copies when their macros saw the same accesses. Pins
// that only matter with the macro enabled, or only for a write, are compared only then.
`define SHARE_ACCESS(path) \
  always_comb begin \
    if (gold.path.A_MEN == mutant.path.A_MEN \
        && (!gold.path.A_MEN || (gold.path.A_WEN == mutant.path.A_WEN && gold.path.A_ADDR == mutant.path.A_ADDR \
            && (!gold.path.A_WEN || (gold.path.A_DIN == mutant.path.A_DIN && gold.path.A_BM == mutant.path.A_BM))))) begin \
      assume (gold.path.read_value == mutant.path.read_value); \
    end \
  end

`define SHARE_CHAIN_ACCESSES \
  `SHARE_ACCESS(u_buffer.u_buf0.u_macro) \
  `SHARE_ACCESS(u_buffer.u_buf1.u_macro) \
  `SHARE_ACCESS(u_kernel.u_kern0.u_macro) \
  `SHARE_ACCESS(u_kernel.u_kern1.u_macro)
