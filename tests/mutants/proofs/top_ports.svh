// TOP-LEVEL OUTPUTS
`define TOP_OUTPUTS(side) \
  .cell0_ready(side``_cell0_ready), .carrier0_valid(side``_carrier0_valid), \
  .carrier0_data(side``_carrier0_data), .carrier0_last(side``_carrier0_last), \
  .ifft0_ready(side``_ifft0_ready), .gi0_valid(side``_gi0_valid), .gi0_data(side``_gi0_data), \
  .gi0_last(side``_gi0_last), \
  .cell1_ready(side``_cell1_ready), .carrier1_valid(side``_carrier1_valid), \
  .carrier1_data(side``_carrier1_data), .carrier1_last(side``_carrier1_last), \
  .ifft1_ready(side``_ifft1_ready), .gi1_valid(side``_gi1_valid), .gi1_data(side``_gi1_data), \
  .gi1_last(side``_gi1_last), \
  .s_axi_awready(side``_s_axi_awready), .s_axi_wready(side``_s_axi_wready), \
  .s_axi_bvalid(side``_s_axi_bvalid), .s_axi_bresp(side``_s_axi_bresp), \
  .s_axi_arready(side``_s_axi_arready), .s_axi_rvalid(side``_s_axi_rvalid), \
  .s_axi_rdata(side``_s_axi_rdata), .s_axi_rresp(side``_s_axi_rresp), .scan_out(side``_scan_out)

`define TOP_OUTPUT_WIRES(side) \
  wire side``_cell0_ready, side``_carrier0_valid, side``_carrier0_last, side``_ifft0_ready; \
  wire side``_gi0_valid, side``_gi0_last, side``_cell1_ready, side``_carrier1_valid; \
  wire side``_carrier1_last, side``_ifft1_ready, side``_gi1_valid, side``_gi1_last; \
  wire side``_s_axi_awready, side``_s_axi_wready, side``_s_axi_bvalid, side``_s_axi_arready; \
  wire side``_s_axi_rvalid; \
  wire [27:0] side``_carrier0_data, side``_carrier1_data; \
  wire [31:0] side``_gi0_data, side``_gi1_data, side``_s_axi_rdata; \
  wire [1:0] side``_s_axi_bresp, side``_s_axi_rresp; \
  wire [8:0] side``_scan_out; \
  wire [265:0] side``_outputs = { \
    side``_cell0_ready, side``_carrier0_valid, side``_carrier0_data, side``_carrier0_last, \
    side``_ifft0_ready, side``_gi0_valid, side``_gi0_data, side``_gi0_last, \
    side``_cell1_ready, side``_carrier1_valid, side``_carrier1_data, side``_carrier1_last, \
    side``_ifft1_ready, side``_gi1_valid, side``_gi1_data, side``_gi1_last, \
    side``_s_axi_awready, side``_s_axi_wready, side``_s_axi_bvalid, side``_s_axi_bresp, \
    side``_s_axi_arready, side``_s_axi_rvalid, side``_s_axi_rdata, side``_s_axi_rresp, \
    side``_scan_out};

// TOP-LEVEL INPUTS
`define TOP_INPUT_PORTS \
  input         clk, \
  input         core_tick, \
  input         fabric_tick, \
  input         core_rst_n, \
  input         fabric_rst_n, \
  input         symbol_strobe, \
  input         cell0_valid, \
  input  [23:0] cell0_data, \
  input         cell0_first, \
  input         carrier0_ready, \
  input         ifft0_valid, \
  input  [31:0] ifft0_data, \
  input         ifft0_last, \
  input         gi0_ready, \
  input         cell1_valid, \
  input  [23:0] cell1_data, \
  input         cell1_first, \
  input         carrier1_ready, \
  input         ifft1_valid, \
  input  [31:0] ifft1_data, \
  input         ifft1_last, \
  input         gi1_ready, \
  input         s_axi_awvalid, \
  input  [15:0] s_axi_awaddr, \
  input  [2:0]  s_axi_awprot, \
  input         s_axi_wvalid, \
  input  [31:0] s_axi_wdata, \
  input  [3:0]  s_axi_wstrb, \
  input         s_axi_bready, \
  input         s_axi_arvalid, \
  input  [15:0] s_axi_araddr, \
  input  [2:0]  s_axi_arprot, \
  input         s_axi_rready, \
  input  [8:0]  scan_in

// CLOCKS
// The two pin clocks are drawn from one proof clock through gates with free enables, so every
// order of core and fabric edges is covered, both at once included.
`define TOP_CLOCKS \
  wire core_clk; \
  wire fabric_clk; \
  sg13g2_slgcp_1 u_core_pin (.GATE(core_tick), .SCE(1'b0), .CLK(clk), .GCLK(core_clk)); \
  sg13g2_slgcp_1 u_fabric_pin (.GATE(fabric_tick), .SCE(1'b0), .CLK(clk), .GCLK(fabric_clk));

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

`define SHARE_ALL_READS \
  `SHARE_READ(u_chain0.u_buffer.u_buf0.u_macro) \
  `SHARE_READ(u_chain0.u_buffer.u_buf1.u_macro) \
  `SHARE_READ(u_chain0.u_kernel.u_kern0.u_macro) \
  `SHARE_READ(u_chain0.u_kernel.u_kern1.u_macro) \
  `SHARE_READ(u_chain1.u_buffer.u_buf0.u_macro) \
  `SHARE_READ(u_chain1.u_buffer.u_buf1.u_macro) \
  `SHARE_READ(u_chain1.u_kernel.u_kern0.u_macro) \
  `SHARE_READ(u_chain1.u_kernel.u_kern1.u_macro)
