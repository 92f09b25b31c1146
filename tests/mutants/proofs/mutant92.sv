module mutant92_proof (
  input                clk,
  input                rst_n,
  input                start,
  input         [31:0] peak_power,
  input  signed [15:0] peak_i,
  input  signed [15:0] peak_q,
  input         [15:0] threshold,
  input         [8:0]  step
);

  // COPIES
  wire gold_done, gold_run, mutant_done, mutant_run;
  wire signed [16:0] gold_alpha_i, gold_alpha_q, mutant_alpha_i, mutant_alpha_q;

  correction_unit gold (.*, .done(gold_done), .run(gold_run), .alpha_i(gold_alpha_i), .alpha_q(gold_alpha_q));
  correction_unit_mutant #(.MUTATE(1)) mutant (.*, .done(mutant_done), .run(mutant_run),
    .alpha_i(mutant_alpha_i), .alpha_q(mutant_alpha_q));

  // Set after flattening, by the comparison of every register pair that share_state.py adds.
  (* keep *) wire state_same;

  // Registers that the mutation reaches: the root phase, the threshold square and the recurrence.
  wire square_same = gold.square == mutant.square;
  wire recurrence_same = gold.u_srt.root_mode == mutant.u_srt.root_mode
                      && gold.u_srt.remainder_sum == mutant.u_srt.remainder_sum
                      && gold.u_srt.remainder_carry == mutant.u_srt.remainder_carry
                      && gold.u_srt.weight == mutant.u_srt.weight
                      && gold.u_srt.value == mutant.u_srt.value
                      && gold.u_srt.value_minus == mutant.u_srt.value_minus;

  // POWER-UP
  // Both copies power up alike, and the run starts in reset.
  wire init;

  initial_step u_init (.step(init));

  always_comb begin
    if (init) begin
      assume (!rst_n);
      assume (state_same && square_same && recurrence_same);
      assume (gold.root_phase == mutant.root_phase);
    end
  end

  // PROPERTIES
  // The count runs 1 to 45 while busy and rests at 0 or 46. The square is read at count 17 and
  // the recurrence at 35, and up to then both copies load and step them alike.
  wire busy = gold.busy;
  wire [5:0] count = gold.count;

  always_comb begin
    assert (gold_done == mutant_done && gold_run == mutant_run);
    assert (gold_alpha_i == mutant_alpha_i && gold_alpha_q == mutant_alpha_q);
    assert (state_same);

    assert (busy == (count >= 6'd1 && count <= 6'd45));
    assert (busy || count == 6'd0 || count == 6'd46);
    assert (gold.root_phase == (busy && count <= 6'd16));
    assert (gold.divide_load == (busy && count == 6'd17));
    assert (gold.divide_phase == (busy && count >= 6'd18 && count <= 6'd34));
    if (gold.root_phase) begin
      assert (mutant.root_phase);
    end
    if (busy && count <= 6'd17) begin
      assert (square_same);
    end
    if (busy && count <= 6'd35) begin
      assert (recurrence_same);
    end
  end

endmodule
