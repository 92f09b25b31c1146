  // LATE SYMBOLS
  // The expected symbol_late of each chain follows the strobes on the pin, the arrivals that the
  // agents see, the enables that the bench commits and the core reset. Every STATUS read that
  // answers OKAY is checked against it.
  localparam int SYMBOL_LATE = 4;

  bit late_flag [2] = '{0, 0};
  bit late_open [2] = '{0, 0};          // either level, after a clear that met a new late strobe
  bit late_step [2] = '{0, 0};          // in step
  bit late_active [2] = '{1, 0};        // applied enable
  bit late_settling [2] = '{0, 0};      // a committed enable not yet seen applied
  bit late_pending [2] = '{1, 0};
  bit late_committed [2] = '{1, 0};
  bit late_filling [2] = '{0, 0};
  int late_claimed [2] = '{0, 0};       // arrived symbols taken by a strobe
  int late_changed [2] = '{0, 0};       // edge of the last change of late_flag
  int late_set_edge [2] = '{-1, -1};    // edge of the last late strobe's effect
  int late_exact = 0;
  int late_exact_set = 0;
  int late_loose = 0;

  function automatic int late_chain(input logic [15:0] address);
    if (address[15:2] == STATUS[15:2])
      return 0;
    if (address[15:2] == 14'((STATUS + 16'd32) >> 2))
      return 1;
    return -1;
  endfunction

  // Arrived before this edge and not yet taken by a strobe.
  function automatic bit late_arrived_own(input int chain);
    int filled;
    int arrival;
    filled = chain == 0 ? chain0.filled : chain1.filled;
    if (filled <= late_claimed[chain])
      return 0;
    arrival = chain == 0 ? chain0.filled_edge[late_claimed[chain] % 64] : chain1.filled_edge[late_claimed[chain] % 64];
    return arrival < cycle;
  endfunction

  always @(posedge core_clk) begin
    bit own [2];
    bit arrived [2];
    bit mimo;
    bit taken [2];
    // An enabled chain counts as settling after a core reset until a cell, a first IFFT sample or
    // STATUS shows it enabled.
    if (!core_rst_n) begin
      for (int chain = 0; chain < 2; chain++) begin
        if (late_flag[chain] || late_open[chain])
          late_changed[chain] = cycle;
        late_flag[chain] = 0;
        late_open[chain] = 0;
        late_step[chain] = 0;
        late_active[chain] = late_committed[chain];
        late_settling[chain] = late_committed[chain];
        late_filling[chain] = 0;
        late_claimed[chain] = chain == 0 ? chain0.filled : chain1.filled;
      end
    end else begin
      arrived = '{0, 0};
      if (symbol_strobe) begin
        // release rule
        for (int chain = 0; chain < 2; chain++)
          own[chain] = late_arrived_own(chain);
        mimo = late_active[0] && late_active[1];
        for (int chain = 0; chain < 2; chain++)
          arrived[chain] = own[chain] && (!mimo || own[1 - chain]);

        // strobe
        for (int chain = 0; chain < 2; chain++)
          if (late_settling[chain] && (late_step[chain] || own[chain]))
            fail($sformatf("strobe while the enable of chain %0d is still changing; symbol_late cannot be predicted",
                           chain));
        if ((late_settling[0] || late_settling[1]) && own[0] != own[1])
          fail("strobe with one chain arrived while an enable is still changing; the release cannot be predicted");
        for (int chain = 0; chain < 2; chain++) begin
          if (late_active[chain] && late_step[chain] && !arrived[chain]) begin
            if (!late_flag[chain] || late_open[chain])
              late_changed[chain] = cycle + 1;
            late_set_edge[chain] = cycle + 1;
            late_flag[chain] = 1;
            late_open[chain] = 0;
          end
          if (arrived[chain])
            late_claimed[chain]++;
        end
      end
      for (int chain = 0; chain < 2; chain++)
        late_step[chain] = late_active[chain] && (late_step[chain] || symbol_strobe && arrived[chain]);

      // enables seen at the ports
      taken[0] = cell0_valid && cell0_ready === 1'b1 || ifft0_valid && ifft0_ready === 1'b1 && !late_filling[0];
      taken[1] = cell1_valid && cell1_ready === 1'b1 || ifft1_valid && ifft1_ready === 1'b1 && !late_filling[1];
      for (int chain = 0; chain < 2; chain++)
        if (taken[chain] && late_settling[chain] && late_committed[chain]) begin
          late_active[chain] = 1;
          late_settling[chain] = 0;
        end
      if (ifft0_valid && ifft0_ready === 1'b1)
        late_filling[0] = !ifft0_last;
      if (ifft1_valid && ifft1_ready === 1'b1)
        late_filling[1] = !ifft1_last;
    end
  end

  // The fabric reset brings back the default set, which the core applies by the usual rules.
  always @(negedge fabric_rst_n) begin
    late_pending = '{1, 0};
    late_committed = '{1, 0};
    for (int chain = 0; chain < 2; chain++)
      if (late_committed[chain] != late_active[chain])
        late_settling[chain] = 1;
  end

  // REGISTER ACCESSES
  // The clear and the read reach the core at an edge between the request and the response. A
  // change of the bit in that window allows either level.
  function automatic void late_write_seen(input logic [15:0] address, input logic [31:0] data,
                                          input logic [3:0] strobes, input int response, input int asked_at);
    int chain;
    if (response == OKAY && strobes[0]) begin
      if (address[15:2] == CHAINS[15:2])
        late_pending = '{data[0], data[1]};
      if (address[15:2] == COMMIT[15:2] && data[0])
        for (int i = 0; i < 2; i++) begin
          late_committed[i] = late_pending[i];
          if (late_committed[i] != late_active[i])
            late_settling[i] = 1;
        end
    end
    chain = late_chain(address);
    if (chain >= 0 && strobes[0] && data[SYMBOL_LATE] && (response == OKAY || response == NO_RESPONSE)) begin
      if (late_set_edge[chain] > cycle) begin
        late_open[chain] = 0;
      end else if (late_set_edge[chain] >= asked_at || late_flag[chain] && response == NO_RESPONSE) begin
        late_open[chain] = 1;
      end else begin
        if (late_flag[chain] || late_open[chain])
          late_changed[chain] = cycle - 1;
        late_flag[chain] = 0;
        late_open[chain] = 0;
      end
    end
  endfunction

  function automatic void late_read_seen(input logic [15:0] address, input logic [31:0] data, input int response,
                                         input int asked_at);
    int chain;
    chain = late_chain(address);
    if (chain < 0 || response != OKAY)
      return;
    if (late_settling[chain] && data[CHAIN_ACTIVE] == late_committed[chain]) begin
      late_settling[chain] = 0;
      late_active[chain] = late_committed[chain];
      if (!late_active[chain])
        late_step[chain] = 0;
    end
    if (late_open[chain]) begin
      if (data[SYMBOL_LATE] != late_flag[chain])
        late_changed[chain] = cycle;
      late_flag[chain] = data[SYMBOL_LATE];
      late_open[chain] = 0;
      late_loose++;
    end else if (late_changed[chain] >= asked_at) begin
      late_loose++;
    end else begin
      late_exact++;
      if (late_flag[chain])
        late_exact_set++;
      if (data[SYMBOL_LATE] !== late_flag[chain])
        fail($sformatf("STATUS %0d reads %h: symbol_late %b, expected %b", chain, data, data[SYMBOL_LATE],
                       late_flag[chain]));
    end
  endfunction

  function automatic void late_report();
    note($sformatf("symbol_late checked on %0d STATUS reads, %0d of them set; %0d reads met a change of the bit",
                   late_exact, late_exact_set, late_loose));
  endfunction

  // CHECKS
  task automatic late_expect(input int chain, input bit level, input string where);
    logic [31:0] value;
    read_status(chain, value);
    if (value[SYMBOL_LATE] !== level)
      fail($sformatf("%s: STATUS %0d symbol_late reads %b, expected %b", where, chain, value[SYMBOL_LATE], level));
    if (value[3:0] != 0)
      fail($sformatf("%s: STATUS %0d is %h", where, chain, value));
  endtask

  task automatic late_clear(input int chain);
    write_expect(chain_reg(chain, STATUS), 32'h10, 4'h1, OKAY);
    late_expect(chain, 0, "after a write of 1 to bit 4");
  endtask

  // A strobe four edges ahead, and four edges for its effect.
  task automatic late_strobe();
    int edge_number;
    edge_number = cycle + 4;
    strobe_at(edge_number);
    wait_edge(edge_number + 4);
  endtask
