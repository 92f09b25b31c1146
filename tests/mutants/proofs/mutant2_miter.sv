module mutant2_miter (
  input         clk,
  input         rst_n,
  input         ifft_valid,
  input  [31:0] ifft_data,
  input         ifft_last,
  input         gi_ready,
  input         fill_enable,
  input         drain_wake,
  input         drain_go,
  input         lane_wake,
  input         lane_busy,
  input         lane0_request,
  input         lane0_write,
  input  [11:0] lane0_word,
  input  [63:0] lane0_wdata,
  input         lane1_request,
  input         lane1_write,
  input  [11:0] lane1_word,
  input  [63:0] lane1_wdata
);

  wire scan_en = 1'b0;
  wire scan_mode = 1'b0;

  // COPIES
  `define BUFFER_OUTPUTS(side) \
    .ifft_ready(side``_ifft_ready), .gi_valid(side``_gi_valid), .gi_data(side``_gi_data), \
    .gi_last(side``_gi_last), .full(side``_full), .filling(side``_filling), \
    .fill_wake(side``_fill_wake), .fill_valid(side``_fill_valid), .fill_sample(side``_fill_sample), \
    .fill_index(side``_fill_index), .err_last_early(side``_err_last_early), \
    .err_last_missing(side``_err_last_missing), .drain_done(side``_drain_done), \
    .lane0_rdata(side``_lane0_rdata), .lane1_rdata(side``_lane1_rdata), .busy(side``_busy), \
    .symbol_end(side``_symbol_end), .symbol_kept(side``_symbol_kept)

  `define BUFFER_WIRES(side) \
    wire side``_ifft_ready, side``_gi_valid, side``_gi_last, side``_full, side``_filling; \
    wire side``_fill_wake, side``_fill_valid, side``_err_last_early, side``_err_last_missing; \
    wire side``_drain_done, side``_busy, side``_symbol_end, side``_symbol_kept; \
    wire [31:0] side``_gi_data, side``_fill_sample; \
    wire [12:0] side``_fill_index; \
    wire [63:0] side``_lane0_rdata, side``_lane1_rdata; \
    wire [309:0] side``_outputs = {side``_symbol_end, side``_symbol_kept, side``_ifft_ready, side``_gi_valid, side``_gi_data, side``_gi_last, \
      side``_full, side``_filling, side``_fill_wake, side``_fill_valid, side``_fill_sample, \
      side``_fill_index, side``_err_last_early, side``_err_last_missing, side``_drain_done, \
      side``_lane0_rdata, side``_lane1_rdata, side``_busy};

  `BUFFER_WIRES(gold)
  `BUFFER_WIRES(mutant)

  symbol_buffer #(.LANES(2)) gold (.*, `BUFFER_OUTPUTS(gold));
  symbol_buffer_mutant #(.LANES(2)) mutant (.*, `BUFFER_OUTPUTS(mutant));

  // MACRO READS
  // Two copies whose macros see the same access get the same word back. The harness asserts
  // that all macro inputs stay equal, so both arrays hold the same words whenever this is used.
  `define SHARE_READ(path) \
    always_comb begin \
      if (gold.path.A_MEN == mutant.path.A_MEN && gold.path.A_WEN == mutant.path.A_WEN \
          && gold.path.A_ADDR == mutant.path.A_ADDR && gold.path.A_DIN == mutant.path.A_DIN \
          && gold.path.A_BM == mutant.path.A_BM) begin \
        assume (gold.path.read_value == mutant.path.read_value); \
      end \
    end

  `SHARE_READ(u_buf0.u_macro)
  `SHARE_READ(u_buf1.u_macro)

  `include "state_pairs.svh"

  // POWER-UP
  wire init;

  initial_step u_init (.step(init));

  always_comb begin
    if (init) begin
      assume (&state_same);
      assume (gold.read_select == mutant.read_select);
    end
  end

  // PREMISE
  // Proven on the whole chain: a drain read of buf0 never meets a lane request to buf1.
  always_comb begin
    if (rst_n) begin
      assume (!(gold.drain_request[0] && gold.lane_request[1]));
    end
  end

  // PROPERTIES
  // The read select may differ only in a stage that carries no drain read.
  always_comb begin
    assert (gold_outputs == mutant_outputs);
    assert (&state_same);
    if (gold.drain_pipe[0]) assert (gold.read_select[0] == mutant.read_select[0]);
    if (gold.drain_pipe[1]) assert (gold.read_select[1] == mutant.read_select[1]);
    if (gold.drain_pipe[2]) assert (gold.read_select[2] == mutant.read_select[2]);
  end

endmodule
