// KIT CELL MODELS

// Latch-based clock gate: the enable is latched while the clock is low.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// The SRAM macros hold no array. Every enabled access loads the output with a free value
// (read_value is left undriven and becomes a free input), so the harness decides which
// reads of two copies must return the same word.
module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [10:0] A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [10:0] A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire [63:0] read_value;
  reg  [63:0] dout;

  always @(posedge A_CLK) begin
    if (A_MEN) begin
      dout <= read_value;
    end
  end

  assign A_DOUT = dout;

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire [63:0] read_value;
  reg  [63:0] dout;

  always @(posedge A_CLK) begin
    if (A_MEN) begin
      dout <= read_value;
    end
  end

  assign A_DOUT = dout;

endmodule

// Replaced after elaboration by the body in initial_step.v.
(* blackbox *)
module initial_step (
  output step
);
endmodule
