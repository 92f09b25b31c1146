  // PROBES
  // Subframe A ends with P = A2, released at strobe 3 when nothing goes wrong. Subframe B opens
  // with a set committed at strobe 1. Each later symbol's first cell comes LEAD edges before
  // the strobe of the symbol ahead of it, so the inserter runs one symbol ahead of the buffer.
  localparam int P = 2;

  task automatic start(input logic [31:0] chains, input int count);
    power_up();
    configure(chains);
    first_strobe = cycle + 20000;
    strobe_count = count;
  endtask

  // Offer one subframe-opening symbol whose set disables the chains, and take it back once they
  // read inactive.
  task automatic opening_that_disables(input int id, input int chains, input int at);
    if (!used[id]) begin
      label[id] = "B0";
      pairing[id] = SISO;
      used[id] = 1;
    end
    if (chains[0])
      chain0.offer_symbol(id, 1, at);
    if (chains[1])
      chain1.offer_symbol(id, 1, at);
    wait_edge(at);
    for (int chain = 0; chain < 2; chain++)
      if (chains[chain]) begin
        wait_active(chain, 0);
        if (chain == 0)
          chain0.withdraw();
        else
          chain1.withdraw();
      end
  endtask

  // SISO TO MIMO
  task automatic siso_to_mimo(input int lead);
    start(1, 10);
    subframe("A", 0, 3, 1, 1, SISO, lead);
    subframe("B", 10, 6, 4, 3, MIMO, lead);
    wait_edge(strobe(1) + 1000);
    set_chains(3);
    finish_at(9);
  endtask

  // MIMO TO SISO
  // P's fill on the late chain starts 1,000 edges before B0's first cell and ends after P's strobe.
  // With chain1_opens, chain 1 is offered B0's first cell too, which it needs to take the set.
  task automatic mimo_to_siso(input bit chain1_opens, input int late_chain);
    start(3, 9);
    subframe("A", 0, 3, 1, 3, MIMO, LEAD);
    if (late_chain == 0)
      chain0.ifft_not_before[P] = strobe(P + 1) - LEAD - 1000;
    else if (late_chain == 1)
      chain1.ifft_not_before[P] = strobe(P + 1) - LEAD - 1000;
    subframe("B", 10, 5, 4, 1, SISO, LEAD);
    wait_edge(strobe(1) + 1000);
    set_chains(1);
    if (chain1_opens) begin
      chain1.offer_symbol(10, 1, strobe(P + 1) - LEAD);
      wait_edge(strobe(P + 1) - LEAD);
      wait_active(1, 0);
      chain1.withdraw();
    end
    finish_at(8);
  endtask

  // TO OFF
  task automatic to_off(input logic [31:0] chains_before);
    start(chains_before, 7);
    subframe("A", 0, 3, 1, chains_before, chains_before == 3 ? MIMO : SISO, LEAD);
    if (chains_before == 3)
      chain1.ifft_not_before[P] = strobe(P + 1) - LEAD - 1000;
    else
      chain0.ifft_not_before[P] = strobe(P + 1) - LEAD - 1000;
    wait_edge(strobe(1) + 1000);
    set_chains(0);
    opening_that_disables(10, chains_before, strobe(P + 1) - LEAD);
    finish_at(6);
  endtask

  // DISABLE AND ENABLE AGAIN
  // The set that disables takes effect at B0's first cell, the set that enables again is committed
  // 1,000 edges later, and cells restart three strobes after B0 with subframe C. With queued, B0
  // comes while A1 is still held, so P waits at the IFFT. Otherwise P's fill on the disabled chain
  // is under way at B0 and ends before P's strobe. From MIMO, chains_paused = 1 keeps chain 0
  // running subframe B alone. C's lead is LEAD, or negative to open C after B2's strobe.
  task automatic disable_enable(input logic [31:0] chains, input logic [31:0] chains_paused, input bit queued,
                                input int c_lead);
    int opening;
    int paused;
    bit mimo;
    mimo = chains == 3;
    paused = chains & ~chains_paused;
    start(chains, 11);
    opening = queued ? strobe(P) + 6000 : strobe(P + 1) - LEAD;
    subframe("A", 0, 3, 1, chains, !mimo ? SISO : queued && chains_paused[0] ? CHAIN0_ONLY : MIMO, LEAD);
    if (!queued) begin
      if (paused[1])
        chain1.ifft_not_before[P] = strobe(P + 1) - LEAD - 4500;
      if (paused[0])
        chain0.ifft_not_before[P] = strobe(P + 1) - LEAD - 4500;
    end
    if (chains_paused[0]) begin
      subframe("B", 10, 3, 4, 1, SISO, LEAD);
      chain0.cell_at[3] = opening;        // B0 follows A0 to A2
    end
    wait_edge(strobe(1) + 1000);
    set_chains(chains_paused);
    opening_that_disables(10, paused, opening);
    wait_edge(opening + 1000);
    set_chains(chains);
    subframe("C", 20, 4, 7, chains, mimo ? MIMO : SISO, c_lead);
    finish_at(10);
  endtask

  // EARLY OR MISSING LAST IN MIMO
  task automatic broken_last(input int kind);
    start(3, 9);
    subframe("A", 0, 8, 1, 3, MIMO, LEAD);
    chain0.ifft_kind[P] = kind;
    chain0.ifft_arg[P] = 4000;
    finish_at(8);
  endtask

  task automatic run_probe(input string name);
    case (name)
      "siso_to_mimo": siso_to_mimo(LEAD);
      "siso_to_mimo_after_strobe": siso_to_mimo(-20000);
      "mimo_to_siso": mimo_to_siso(1, 1);
      "mimo_to_siso_chain0_late": mimo_to_siso(1, 0);
      "mimo_to_siso_no_chain1_cell": mimo_to_siso(0, 1);
      "mimo_to_siso_no_chain1_cell_in_time": mimo_to_siso(0, -1);
      "siso_to_off": to_off(1);
      "mimo_to_off": to_off(3);
      "siso_pause_fill": disable_enable(1, 0, 0, LEAD);
      "siso_pause_queued": disable_enable(1, 0, 1, LEAD);
      "mimo_pause_fill": disable_enable(3, 1, 0, LEAD);
      "mimo_pause_queued": disable_enable(3, 1, 1, LEAD);
      "mimo_pause_fill_late_cells": disable_enable(3, 1, 0, -20000);
      "mimo_pause_queued_late_cells": disable_enable(3, 1, 1, -20000);
      "mimo_off_pause_fill": disable_enable(3, 0, 0, LEAD);
      "mimo_off_pause_queued": disable_enable(3, 0, 1, LEAD);
      "mimo_early_last": broken_last(EARLY_LAST);
      "mimo_missing_last": broken_last(MISSING_LAST);
      default: begin
        $display("PROBE FAIL %s: no such probe", name);
        $finish;
      end
    endcase
  endtask
