`timescale 1ns/1ps
`include "probe_stream.svh"

module seabed_pairing_tb;
  localparam int N = 8192;
  localparam int PERIOD = 103000;
  localparam int LEAD = 5000;           // first cell of a symbol ahead of the strobe that releases the one before
  int D = 4224;

  // register map
  localparam logic [15:0] COMMIT = 16'h0008;
  localparam logic [15:0] PILOT = 16'h0010;
  localparam logic [15:0] CHAINS = 16'h0014;
  localparam logic [15:0] THRESHOLD = 16'h0018;
  localparam logic [15:0] STEP = 16'h001C;
  localparam logic [15:0] LIMIT = 16'h0020;
  localparam logic [15:0] STATUS = 16'h0100;
  localparam int CHAIN_ACTIVE = 11;

  localparam int EARLY_LAST = 1;
  localparam int MISSING_LAST = 2;

  // how the halves of a symbol must leave
  localparam int SISO = 0;
  localparam int MIMO = 1;
  localparam int CHAIN0_ONLY = 2;      // chain 1's half is not fixed by the specification

  // CLOCKS AND RESETS
  real core_period = 11.764;
  real fabric_period = 23.529;
  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 1;
  logic fabric_rst_n = 1;
  int cycle = 0;

  initial begin
    #(core_period / 2.0);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // DESIGN
  logic        cell0_valid, cell0_ready, cell0_first, cell1_valid, cell1_ready, cell1_first;
  logic [23:0] cell0_data, cell1_data;
  logic        carrier0_valid, carrier0_ready, carrier0_last, carrier1_valid, carrier1_ready, carrier1_last;
  logic [27:0] carrier0_data, carrier1_data;
  logic        ifft0_valid, ifft0_ready, ifft0_last, ifft1_valid, ifft1_ready, ifft1_last;
  logic [31:0] ifft0_data, ifft1_data;
  logic        gi0_valid, gi0_ready, gi0_last, gi1_valid, gi1_ready, gi1_last;
  logic [31:0] gi0_data, gi1_data;
  logic        symbol_strobe = 0;
  logic        s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready;
  logic        s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready;
  logic [15:0] s_axi_awaddr, s_axi_araddr;
  logic [2:0]  s_axi_awprot, s_axi_arprot;
  logic [31:0] s_axi_wdata, s_axi_rdata;
  logic [3:0]  s_axi_wstrb;
  logic [1:0]  s_axi_bresp, s_axi_rresp;
  logic [8:0]  scan_out;

  // Inputs change a little after the clock edge, as in the bench, so no gated clock edge can
  // be ordered behind them.
  localparam realtime HOLD = 1.0;
  logic        cell0_valid_pin, cell0_first_pin, cell1_valid_pin, cell1_first_pin;
  logic [23:0] cell0_data_pin, cell1_data_pin;
  logic        carrier0_ready_pin, carrier1_ready_pin, gi0_ready_pin, gi1_ready_pin;
  logic        ifft0_valid_pin, ifft0_last_pin, ifft1_valid_pin, ifft1_last_pin;
  logic [31:0] ifft0_data_pin, ifft1_data_pin;
  logic        symbol_strobe_pin;
  logic        s_axi_awvalid_pin, s_axi_wvalid_pin, s_axi_bready_pin, s_axi_arvalid_pin, s_axi_rready_pin;
  logic [15:0] s_axi_awaddr_pin, s_axi_araddr_pin;
  logic [2:0]  s_axi_awprot_pin, s_axi_arprot_pin;
  logic [31:0] s_axi_wdata_pin;
  logic [3:0]  s_axi_wstrb_pin;

  assign #(HOLD) {cell0_valid_pin, cell0_first_pin, cell0_data_pin} = {cell0_valid, cell0_first, cell0_data};
  assign #(HOLD) {cell1_valid_pin, cell1_first_pin, cell1_data_pin} = {cell1_valid, cell1_first, cell1_data};
  assign #(HOLD) {carrier0_ready_pin, carrier1_ready_pin, gi0_ready_pin, gi1_ready_pin}
      = {carrier0_ready, carrier1_ready, gi0_ready, gi1_ready};
  assign #(HOLD) {ifft0_valid_pin, ifft0_last_pin, ifft0_data_pin} = {ifft0_valid, ifft0_last, ifft0_data};
  assign #(HOLD) {ifft1_valid_pin, ifft1_last_pin, ifft1_data_pin} = {ifft1_valid, ifft1_last, ifft1_data};
  assign #(HOLD) symbol_strobe_pin = symbol_strobe;
  assign #(HOLD) {s_axi_awvalid_pin, s_axi_awaddr_pin, s_axi_awprot_pin} = {s_axi_awvalid, s_axi_awaddr, s_axi_awprot};
  assign #(HOLD) {s_axi_wvalid_pin, s_axi_wdata_pin, s_axi_wstrb_pin} = {s_axi_wvalid, s_axi_wdata, s_axi_wstrb};
  assign #(HOLD) {s_axi_arvalid_pin, s_axi_araddr_pin, s_axi_arprot_pin} = {s_axi_arvalid, s_axi_araddr, s_axi_arprot};
  assign #(HOLD) {s_axi_bready_pin, s_axi_rready_pin} = {s_axi_bready, s_axi_rready};

  seabed_ofdm dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .symbol_strobe(symbol_strobe_pin),
    .fabric_clk(fabric_clk), .fabric_rst_n(fabric_rst_n),
    .cell0_valid(cell0_valid_pin), .cell0_ready(cell0_ready), .cell0_data(cell0_data_pin), .cell0_first(cell0_first_pin),
    .cell1_valid(cell1_valid_pin), .cell1_ready(cell1_ready), .cell1_data(cell1_data_pin), .cell1_first(cell1_first_pin),
    .carrier0_valid(carrier0_valid), .carrier0_ready(carrier0_ready_pin), .carrier0_data(carrier0_data),
    .carrier0_last(carrier0_last),
    .carrier1_valid(carrier1_valid), .carrier1_ready(carrier1_ready_pin), .carrier1_data(carrier1_data),
    .carrier1_last(carrier1_last),
    .ifft0_valid(ifft0_valid_pin), .ifft0_ready(ifft0_ready), .ifft0_data(ifft0_data_pin), .ifft0_last(ifft0_last_pin),
    .ifft1_valid(ifft1_valid_pin), .ifft1_ready(ifft1_ready), .ifft1_data(ifft1_data_pin), .ifft1_last(ifft1_last_pin),
    .gi0_valid(gi0_valid), .gi0_ready(gi0_ready_pin), .gi0_data(gi0_data), .gi0_last(gi0_last),
    .gi1_valid(gi1_valid), .gi1_ready(gi1_ready_pin), .gi1_data(gi1_data), .gi1_last(gi1_last),
    .s_axi_awvalid(s_axi_awvalid_pin), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr_pin),
    .s_axi_awprot(s_axi_awprot_pin),
    .s_axi_wvalid(s_axi_wvalid_pin), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata_pin), .s_axi_wstrb(s_axi_wstrb_pin),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready_pin), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid_pin), .s_axi_arready(s_axi_arready), .s_axi_araddr(s_axi_araddr_pin),
    .s_axi_arprot(s_axi_arprot_pin),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready_pin), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out)
  );

  seabed_probe_stream #(.CHAIN(0)) chain0 (
    .clk(core_clk), .rst_n(core_rst_n), .cycle(cycle),
    .cell_valid(cell0_valid), .cell_ready(cell0_ready), .cell_data(cell0_data), .cell_first(cell0_first),
    .carrier_valid(carrier0_valid), .carrier_ready(carrier0_ready), .carrier_data(carrier0_data),
    .carrier_last(carrier0_last),
    .ifft_valid(ifft0_valid), .ifft_ready(ifft0_ready), .ifft_data(ifft0_data), .ifft_last(ifft0_last),
    .gi_valid(gi0_valid), .gi_ready(gi0_ready), .gi_data(gi0_data), .gi_last(gi0_last)
  );

  seabed_probe_stream #(.CHAIN(1)) chain1 (
    .clk(core_clk), .rst_n(core_rst_n), .cycle(cycle),
    .cell_valid(cell1_valid), .cell_ready(cell1_ready), .cell_data(cell1_data), .cell_first(cell1_first),
    .carrier_valid(carrier1_valid), .carrier_ready(carrier1_ready), .carrier_data(carrier1_data),
    .carrier_last(carrier1_last),
    .ifft_valid(ifft1_valid), .ifft_ready(ifft1_ready), .ifft_data(ifft1_data), .ifft_last(ifft1_last),
    .gi_valid(gi1_valid), .gi_ready(gi1_ready), .gi_data(gi1_data), .gi_last(gi1_last)
  );

  // VERDICT
  string probe = "";
  int errors = 0;
  string findings [$];

  function automatic void fail(input string text);
    errors++;
    findings.push_back($sformatf("edge %0d: %s", cycle, text));
  endfunction

  function automatic void verdict(input string text);
    errors++;
    findings.push_back(text);
  endfunction

  function automatic void note(input string text);
    $display("NOTE %s: %s", probe, text);
  endfunction

  `include "axi_master.svh"

  // STROBES
  // The pin reads high at edges first_strobe + j * PERIOD, j = 0 to strobe_count - 1.
  int first_strobe = 0;
  int strobe_count = 0;
  int strobe_edge [64];
  int strobes = 0;

  function automatic int strobe(input int index);
    return first_strobe + index * PERIOD;
  endfunction

  always @(posedge core_clk) begin
    if (symbol_strobe) begin
      strobe_edge[strobes] = cycle;
      strobes++;
    end
    symbol_strobe <= strobe_count > 0 && cycle + 1 >= first_strobe && (cycle + 1 - first_strobe) % PERIOD == 0
                     && (cycle + 1 - first_strobe) / PERIOD < strobe_count;
  end

  task automatic wait_edge(input int edge_number);
    while (cycle < edge_number)
      @(posedge core_clk);
  endtask

  // SETUP
  task automatic power_up();
    logic [31:0] value;
    int tries;
    #0.5;
    core_rst_n = 0;
    fabric_rst_n = 0;
    #(5 * fabric_period + 1.3);
    fabric_rst_n = 1;
    #(4 * core_period + 2.9);
    core_rst_n = 1;
    tries = 0;
    do begin
      read_okay(COMMIT, value);
      tries++;
    end while ((!value[1] || value[0]) && tries < 400);
    if (!value[1] || value[0])
      fail("the core never showed running with no commit in flight");
  endtask

  task automatic commit_and_wait();
    logic [31:0] value;
    int tries;
    write_expect(COMMIT, 1, 4'hF, OKAY);
    tries = 0;
    do begin
      read_okay(COMMIT, value);
      tries++;
    end while (value[0] && tries < 400);
    if (value[0])
      fail("the commit stayed in flight");
  endtask

  // Pattern SP3_4 and no tone reservation, so every sample leaves as the IFFT sent it.
  task automatic configure(input logic [31:0] chains);
    write_expect(PILOT, 32'h1, 4'hF, OKAY);
    write_expect(CHAINS, chains, 4'hF, OKAY);
    write_expect(THRESHOLD, 32'hFFFF, 4'hF, OKAY);
    write_expect(STEP, 32'h100, 4'hF, OKAY);
    write_expect(LIMIT, 0, 4'hF, OKAY);
    commit_and_wait();
  endtask

  task automatic set_chains(input logic [31:0] chains);
    note($sformatf("CHAINS = %0d committed from edge %0d", chains, cycle));
    write_expect(CHAINS, chains, 4'hF, OKAY);
    commit_and_wait();
  endtask

  task automatic wait_active(input int chain, input bit level);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      read_okay(STATUS + 16'(32 * chain), value);
      tries++;
    end while (value[CHAIN_ACTIVE] != level && tries < 2000);
    if (value[CHAIN_ACTIVE] != level)
      fail($sformatf("chain %0d never read chain_active = %b", chain, level));
    else
      note($sformatf("chain %0d read chain_active = %b at edge %0d", chain, level, cycle));
  endtask

  // SYMBOLS
  string label [64];
  int pairing [64];
  bit used [64];

  // Offer a subframe's symbols on the given chains, so that symbol k leaves at strobe first_release + k.
  task automatic subframe(input string name, input int first_id, input int count, input int first_release,
                          input int chains, input int how, input int lead);
    for (int k = 0; k < count; k++) begin
      label[first_id + k] = $sformatf("%s%0d", name, k);
      pairing[first_id + k] = how;
      used[first_id + k] = 1;
      if (chains[0])
        chain0.offer_symbol(first_id + k, k == 0, strobe(first_release + k - 1) - lead);
      if (chains[1])
        chain1.offer_symbol(first_id + k, k == 0, strobe(first_release + k - 1) - lead);
    end
  endtask

  function automatic string name_of(input int id);
    if (id < 0)
      return "-";
    return used[id] ? label[id] : $sformatf("#%0d", id);
  endfunction

  // CHECKS
  function automatic int strobe_after(input int edge_number);
    for (int j = 0; j < strobes; j++)
      if (strobe_edge[j] > edge_number)
        return j;
    return -1;
  endfunction

  function automatic int arrival(input int chain, input int id);
    return chain == 0 ? chain0.filled_edge[id] : chain1.filled_edge[id];
  endfunction

  // Strobe index of a chain's release of a symbol, -1 if it did not leave, -2 if it left twice,
  // -3 if it started off the strobe grid.
  function automatic int left_at(input int chain, input int id);
    int found;
    int count;
    found = -1;
    count = chain == 0 ? chain0.released : chain1.released;
    for (int r = 0; r < count; r++)
      if ((chain == 0 ? chain0.release_id[r] : chain1.release_id[r]) == id) begin
        if (found != -1)
          return -2;
        for (int j = 0; j < strobes; j++)
          if (strobe_edge[j] + D == (chain == 0 ? chain0.release_edge[r] : chain1.release_edge[r]))
            found = j;
        if (found == -1)
          found = -3;
      end
    return found;
  endfunction

  function automatic string arrived_text(input int id);
    if (pairing[id] == MIMO)
      return "later half arrived";
    return "arrived";
  endfunction

  task automatic evaluate();
    int gi [2][64];
    int count;
    int edge_number;
    int id;
    int index;
    int want;
    int got;
    int last_usable;
    bit matched;

    // every release starts D after a strobe
    for (int j = 0; j < strobes; j++) begin
      gi[0][j] = -1;
      gi[1][j] = -1;
    end
    for (int chain = 0; chain < 2; chain++) begin
      count = chain == 0 ? chain0.released : chain1.released;
      for (int r = 0; r < count; r++) begin
        edge_number = chain == 0 ? chain0.release_edge[r] : chain1.release_edge[r];
        id = chain == 0 ? chain0.release_id[r] : chain1.release_id[r];
        matched = 0;
        for (int j = 0; j < strobes; j++)
          if (strobe_edge[j] + D == edge_number) begin
            gi[chain][j] = id;
            matched = 1;
          end
        if (!matched)
          verdict($sformatf("gi%0d started %s at edge %0d, not %0d edges after a strobe", chain, name_of(id), edge_number, D));
      end
    end

    $display("SEQUENCE %s: strobe, edge, gi0, gi1", probe);
    for (int j = 0; j < strobes; j++)
      $display("SEQUENCE %s: %0d %0d %s %s", probe, j, strobe_edge[j], name_of(gi[0][j]), name_of(gi[1][j]));

    // each half leaves on the first strobe after it arrived, and in MIMO after both arrived
    last_usable = strobes - 1;
    for (id = 0; id < 64; id++) begin
      if (!used[id])
        continue;
      $display("SYMBOL %s: %s arrived at %0d / %0d, left at strobe %0d / %0d", probe, name_of(id), arrival(0, id),
               arrival(1, id), left_at(0, id), left_at(1, id));
      for (int chain = 0; chain < 2; chain++) begin
        if (arrival(chain, id) < 0) begin
          if (left_at(chain, id) != -1)
            verdict($sformatf("gi%0d sent %s, which chain %0d never took whole", chain, name_of(id), chain));
          continue;
        end
        if (pairing[id] == CHAIN0_ONLY && chain == 1)
          continue;
        if (pairing[id] == MIMO && arrival(1 - chain, id) < 0) begin
          note($sformatf("%s: chain %0d took its half, chain %0d had not by the end", name_of(id), chain, 1 - chain));
          continue;
        end
        edge_number = arrival(chain, id);
        if (pairing[id] == MIMO && arrival(1 - chain, id) > edge_number)
          edge_number = arrival(1 - chain, id);
        want = strobe_after(edge_number);
        if (want < 0 || want > last_usable)
          continue;
        got = left_at(chain, id);
        if (got == -2)
          verdict($sformatf("gi%0d sent %s twice", chain, name_of(id)));
        else if (got != want)
          verdict($sformatf("gi%0d sent %s at strobe %s, the specification asks strobe %0d (%s at edge %0d)", chain,
                            name_of(id), got < 0 ? "none" : $sformatf("%0d", got), want, arrived_text(id), edge_number));
      end
    end

    errors += chain0.errors + chain1.errors;
    foreach (chain0.problems[i])
      findings.push_back(chain0.problems[i]);
    foreach (chain1.problems[i])
      findings.push_back(chain1.problems[i]);
    foreach (findings[i])
      $display("PROBE FAIL %s: %s", probe, findings[i]);
    $display("%s: %0d core cycles, %0d AXI writes, %0d AXI reads", probe, cycle, axi_writes, axi_reads);
    if (errors == 0)
      $display("PROBE PASS %s", probe);
    else
      $display("PROBE FAIL %s", probe);
  endtask

  task automatic finish_at(input int last_strobe);
    wait_edge(strobe(last_strobe) + D + N + 200);
    evaluate();
    $finish;
  endtask

  `include "pairing_runs.svh"

  initial begin
    void'($value$plusargs("probe=%s", probe));
    void'($value$plusargs("release_delay=%d", D));
    run_probe(probe);
  end

  always @(posedge core_clk)
    if (cycle > 1500000) begin
      $display("PROBE FAIL %s: still running at edge %0d", probe, cycle);
      $finish;
    end
endmodule
