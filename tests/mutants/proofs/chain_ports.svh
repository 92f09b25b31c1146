// CHAIN INPUTS
`define CHAIN_INPUT_PORTS \
  input         clk, \
  input         rst_n, \
  input         cell_valid, \
  input  [23:0] cell_data, \
  input         cell_first, \
  input         carrier_ready, \
  input         ifft_valid, \
  input  [31:0] ifft_data, \
  input         ifft_last, \
  input         gi_ready, \
  input         strobe, \
  input         cfg_landed, \
  input         set_pending, \
  input  [3:0]  set_pattern, \
  input  [2:0]  set_boost, \
  input         set_enable, \
  input         set_mimo, \
  input  [15:0] set_subframe, \
  input         follow, \
  input         partner_set_taken, \
  input         partner_took, \
  input  [15:0] follow_count, \
  input  [3:0]  follow_number, \
  input  [15:0] tr_threshold, \
  input  [8:0]  tr_step, \
  input  [4:0]  tr_limit, \
  input         kernel_load, \
  input         partner_fill_done, \
  input         partner_tagged, \
  input  [3:0]  partner_number, \
  input         partner_ended_valid, \
  input  [3:0]  partner_ended_number, \
  input         partner_at_rest, \
  input         k_req, \
  input         k_write, \
  input  [11:0] k_word, \
  input  [31:0] k_wdata, \
  input  [3:0]  k_strb

// CHAIN OUTPUTS
`define CHAIN_OUTPUT_WIRES \
  wire cell_ready, carrier_valid, carrier_last, ifft_ready, gi_valid, gi_last, set_taken; \
  wire fill_done, k_ack, k_err, kernel_load_active, pass_running, symbol_held, chain_active; \
  wire held_tagged, ended_valid, at_rest, release_now; \
  wire [3:0] symbol_number, held_number, ended_number; \
  wire [27:0] carrier_data; \
  wire [31:0] gi_data, k_rdata, symbols; \
  wire [15:0] subframe_count, pass_max; \
  wire [3:0] err_pulse; \
  wire [4:0] pass_count; \
  wire [19:0] pass_total;
