// Pilot inserter with free outputs, for proofs about the rest of a chain.
module pilot_inserter #(
  parameter CHAIN = 0
) (
  input         clk,
  input         rst_n,
  input         cell_valid,
  output        cell_ready,
  input  [23:0] cell_data,
  input         cell_first,
  output        carrier_valid,
  input         carrier_ready,
  output [27:0] carrier_data,
  output        carrier_last,
  input         cfg_landed,
  input         set_pending,
  input  [3:0]  set_pattern,
  input  [2:0]  set_boost,
  input         set_enable,
  input         set_mimo,
  input  [15:0] set_subframe,
  output        set_taken,
  input         follow,
  input         partner_took,
  input  [15:0] follow_count,
  input  [3:0]  follow_number,
  output [15:0] subframe_count,
  output [3:0]  symbol_number,
  output        tag_push,
  output        tag_mimo,
  output [3:0]  tag_number,
  output        active,
  output        wake,
  output        err_carrier_break,
  output        err_first_misplaced
);

endmodule
