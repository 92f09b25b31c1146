`include "kernel_tail.svh"

module mutant31_miter (
  input         clk,
  input         rst_n,
  input         wake,
  input         go,
  input  [12:0] position,
  input         pass_running,
  input         load_active,
  input         k_req,
  input         k_write,
  input  [11:0] k_word,
  input  [31:0] k_wdata,
  input  [3:0]  k_strb
);

  wire scan_en = 1'b0;
  wire scan_mode = 1'b0;

  // COPIES
  wire        gold_k_ack, mutant_k_ack, gold_k_err, mutant_k_err, gold_busy, mutant_busy;
  wire [31:0] gold_k_rdata, mutant_k_rdata;
  wire [63:0] gold_lane0_word, mutant_lane0_word, gold_lane1_word, mutant_lane1_word;

  kernel_store #(.LANES(2)) gold (
    .*,
    .lane0_word(gold_lane0_word), .lane1_word(gold_lane1_word), .k_ack(gold_k_ack),
    .k_rdata(gold_k_rdata), .k_err(gold_k_err), .busy(gold_busy)
  );

  kernel_store_mutant #(.LANES(2)) mutant (
    .*,
    .lane0_word(mutant_lane0_word), .lane1_word(mutant_lane1_word), .k_ack(mutant_k_ack),
    .k_rdata(mutant_k_rdata), .k_err(mutant_k_err), .busy(mutant_busy)
  );

  // MACRO READS
  // Two copies whose macros see the same access on the same edge get the same word back.
  // Every write reaches both copies alike, so both arrays always hold the same words.
  `define SAME_ACCESS(path) \
    (gold.gate_enable && mutant.gate_enable && gold.path.A_MEN && mutant.path.A_MEN \
     && gold.path.A_WEN == mutant.path.A_WEN && gold.path.A_ADDR == mutant.path.A_ADDR \
     && gold.path.A_DIN == mutant.path.A_DIN && gold.path.A_BM == mutant.path.A_BM)

  wire same_access0 = `SAME_ACCESS(u_kern0.u_macro);
  wire same_access1 = `SAME_ACCESS(u_kern1.u_macro);

  always_comb begin
    if (same_access0) begin
      assume (gold.u_kern0.u_macro.read_value == mutant.u_kern0.u_macro.read_value);
    end
    if (same_access1) begin
      assume (gold.u_kern1.u_macro.read_value == mutant.u_kern1.u_macro.read_value);
    end
  end

  `include "state_pairs.svh"

  // POWER-UP
  wire init;

  initial_step u_init (.step(init));

  always_comb begin
    if (init) begin
      assume (!rst_n);
      assume (&state_same);
      assume (gold.u_kern0.u_macro.dout == mutant.u_kern0.u_macro.dout);
      assume (gold.u_kern1.u_macro.dout == mutant.u_kern1.u_macro.dout);
      assume (gold.capture0 == mutant.capture0 && gold.capture1 == mutant.capture1);
      assume (gold.lane0_word == mutant.lane0_word && gold.lane1_word == mutant.lane1_word);
    end
  end

  // PREMISE
  // Proven on the whole chain: neither a sweep start nor a served bus access comes up to seven
  // edges after the last fetch, and the lanes read no kernel word while the lane registers are
  // stale.
  `KERNEL_TAIL(gold, clk, rst_n)

  always_comb begin
    if (rst_n && in_tail) begin
      assume (!go && !gold.bus_serve);
    end
  end

  // EXTRA FETCH
  // The mutant fetches once more at the fourth edge after the last fetch, and its macros answer
  // at the fifth. A macro stays dirty until both copies read it alike, its capture register one
  // edge longer.
  reg extra_done;
  reg dirty0;
  reg dirty1;
  reg capture_dirty0;
  reg capture_dirty1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extra_done <= 1'b0;
    end else if (tail == 4'd3) begin
      extra_done <= 1'b1;
    end else if (go && gold.gate_enable) begin
      extra_done <= 1'b0;
    end
  end

  // A reset clears no data register, so it leaves these flags as they are.
  always @(posedge clk) begin
    if (rst_n && tail == 4'd4) begin
      dirty0 <= 1'b1;
      dirty1 <= 1'b1;
    end else begin
      if (same_access0) dirty0 <= 1'b0;
      if (same_access1) dirty1 <= 1'b0;
    end
    if (gold.gate_enable != mutant.gate_enable) begin
      capture_dirty0 <= 1'b1;
      capture_dirty1 <= 1'b1;
    end else if (gold.gate_enable) begin
      capture_dirty0 <= dirty0 || (rst_n && tail == 4'd4);
      capture_dirty1 <= dirty1 || (rst_n && tail == 4'd4);
    end
  end

  // PROPERTIES
  // Edge t of the tail is the edge after which tail reads t. The gold copy rests from edge 0. The
  // mutant counts its phase down to edge 3, fetches at edge 4 and delivers at edge 7.
  wire late = tail >= 4'd4;
  wire [2:0] gold_pipe = (tail <= 4'd2) ? 3'b001 << tail : 3'b000;
  wire [2:0] mutant_pipe = (tail <= 4'd2) ? 3'b001 << tail : (tail >= 4'd4 && tail <= 4'd6) ? 3'b001 << (tail - 4'd4) : 3'b000;

  always_comb begin
    assert (gold_k_ack == mutant_k_ack && gold_k_err == mutant_k_err);
    assert (gold_k_rdata == mutant_k_rdata && gold_busy == mutant_busy);
    assert (&state_same);
    assert (tail <= 4'd8);
    assert (gold.macro_write == mutant.macro_write);
    if (!stale) begin
      assert (gold_lane0_word == mutant_lane0_word && gold_lane1_word == mutant_lane1_word);
    end
    for (int stage = 0; stage < 3; stage++) begin
      if (gold.fetch_pipe[stage] && !extra_done) begin
        assert (gold.select_pipe[stage] == mutant.select_pipe[stage]);
      end
    end

    // tail
    if (tail <= 4'd7) begin
      assert (!gold.sweeping && gold.phase == 2'd3 && gold.words_left == 12'd0);
      assert (gold.fetch_pipe == gold_pipe && mutant.fetch_pipe == mutant_pipe);
      assert (extra_done == late);
      if (late) begin
        assert (!mutant.sweeping && mutant.phase == 2'd3 && mutant.words_left == 12'hfff);
      end else begin
        assert (mutant.sweeping && mutant.phase == 2'd3 - tail[1:0] && mutant.words_left == 12'd0);
        assert (gold.fetch_address == mutant.fetch_address && gold.fetch_select == mutant.fetch_select);
      end
      if (tail == 4'd0) begin
        assert (gold.macro_enable == mutant.macro_enable);
      end else begin
        assert (mutant.macro_enable == (tail == 4'd4 ? 2'b11 : gold.macro_enable));
      end
    end

    // rest
    if (tail == 4'd8) begin
      assert (gold.sweeping == mutant.sweeping && gold.phase == mutant.phase);
      assert (gold.fetch_pipe == mutant.fetch_pipe);
      assert (gold.macro_enable == mutant.macro_enable);
      assert (gold.gate_enable == mutant.gate_enable);
      assert (gold.u_gate.u_cell.enable_latch == mutant.u_gate.u_cell.enable_latch);
      if (!extra_done) begin
        assert (gold.words_left == mutant.words_left);
        assert (gold.fetch_address == mutant.fetch_address && gold.fetch_select == mutant.fetch_select);
      end
    end
    if (extra_done) begin
      assert (!gold.sweeping && gold.words_left == 12'd0 && mutant.words_left == 12'hfff);
      assert (mutant.fetch_address == gold.fetch_address + 10'd1);
      assert (mutant.fetch_select == (gold.fetch_select ^ (gold.fetch_address == 10'd1023)));
    end
    if (gold.macro_enable != 2'b00 && tail != 4'd4) begin
      assert (gold.macro_address == mutant.macro_address);
    end
    if (!dirty0) assert (gold.u_kern0.u_macro.dout == mutant.u_kern0.u_macro.dout);
    if (!dirty1) assert (gold.u_kern1.u_macro.dout == mutant.u_kern1.u_macro.dout);
    if (!capture_dirty0) assert (gold.capture0 == mutant.capture0);
    if (!capture_dirty1) assert (gold.capture1 == mutant.capture1);
  end

endmodule
