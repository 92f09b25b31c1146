// LANE SWEEP
// Reads go out on the even cycles 6 to 4100. Every read returns two samples three edges later,
// so the sample index follows the reads taken out of the pipe.
`define LANE_SWEEP(lane, base, last) \
  if (sweeping && since_start >= 14'd48) begin \
    if (lane.running) begin \
      assert (lane.read_word == ((lane.cycle < 14'd6) ? 12'd0 : 12'((lane.cycle - 14'd5) >> 1))); \
    end else begin \
      assert (lane.read_word == 12'd2048); \
    end \
    assert (lane.next_index == base + 13'd2 * 13'(lane.read_word - lane.read_pipe[0] - lane.read_pipe[1] \
                                                   - lane.read_pipe[2])); \
    assert (!lane.high_pending || (lane.x_valid && lane.x_pass && !lane.x_odd)); \
    if (lane.x_valid) begin \
      assert (lane.x_pass); \
      assert (lane.x_index == lane.next_index - (lane.x_odd ? 13'd1 : 13'd2)); \
      assert (lane.x_odd || lane.high_pending); \
      assert (lane.x_last == (lane.x_odd && lane.x_index == last)); \
    end \
  end

  // RESET
  wire init;

  initial_step u_init (.step(init));

  always_comb begin
    if (init) begin
      assume (!rst_n);
    end
  end

  // PASS AGE
  // Edges of the controller clock since the last pass start, held at the top of its range.
  wire control_clk = chain.u_pass.control_clk;
  reg [13:0] since_start;

  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 14'h3fff;
    end else if (chain.u_pass.start_now) begin
      since_start <= 14'd0;
    end else if (since_start != 14'h3fff) begin
      since_start <= since_start + 14'd1;
    end
  end

  // NAMES
  localparam [2:0] S_EMPTY = 3'd0;
  localparam [2:0] S_FILL_PEAK = 3'd1;
  localparam [2:0] S_MERGE = 3'd2;
  localparam [2:0] S_DECIDE = 3'd3;
  localparam [2:0] S_CORRECT = 3'd4;
  localparam [2:0] S_SWEEP = 3'd5;
  localparam [2:0] S_HOLD = 3'd6;

  wire [2:0] state = chain.u_pass.state;
  wire released = chain.u_pass.released;
  wire counting = chain.u_pass.release_counting;
  wire [13:0] release_count = chain.u_pass.release_count;
  wire correcting = state == S_CORRECT;
  wire sweeping = state == S_SWEEP;

  wire lane1_running = chain.g_lane1.u_lane1.running;
  wire [13:0] lane1_cycle = chain.g_lane1.u_lane1.cycle;
  wire lane1_busy = lane1_running | (|chain.g_lane1.u_lane1.read_pipe) | chain.g_lane1.u_lane1.high_pending
                  | chain.g_lane1.u_lane1.x_valid | chain.g_lane1.u_lane1.y_valid | chain.g_lane1.u_lane1.pair_ready;

  wire correction_busy = chain.u_corr.busy;
  wire [5:0] correction_count = chain.u_corr.count;

  // INVARIANTS
  // A pass starts with the controller's start edge (age 0). The correction unit counts ages 1 to
  // 45 and reports at 46, the lanes take go at 48 and run to cycle 4102 (age 4150), lane 1
  // makes its last write at age 4155, and the lanes report at 4157. A release during a pass
  // comes after its start, and the drain starts 4216 edges after the release.
  wire lane1_request = chain.g_lane1.u_lane1.buf_request;
  wire lane0_done = chain.u_lane0.done;
  wire lane1_done = chain.g_lane1.u_lane1.done;
  wire after_pass = chain.u_pass.merge_pass && (state == S_MERGE || state == S_DECIDE);
  wire in_flight = correcting | sweeping | lane1_busy | after_pass;
  wire drain_started = chain.u_buffer.draining | chain.u_pass.drain_go;

  always_comb begin
    if (rst_n) begin
      // release and drain
      assert (!counting || released);
      assert (!drain_started || released);
      assert (!drain_started || !counting);
      if (in_flight && released) begin
        assert (counting && release_count < since_start);
      end

      // clocks
      if (in_flight) begin
        assert (chain.chain_enable && chain.u_pass.gate_enable);
      end
      if (lane1_busy || chain.u_pass.go) begin
        assert (chain.g_lane1.u_lane1.gate_enable);
      end

      // controller states
      assert (state <= S_HOLD);
      if (counting) begin
        assert (release_count <= 14'd4215);
      end
      if (counting && release_count > 14'd12) begin
        assert (in_flight || state == S_HOLD);
      end

      // held symbol
      if (state != S_EMPTY && state != S_HOLD) begin
        assert (chain.u_buffer.full);
      end
      if (drain_started) begin
        assert (chain.u_buffer.full && state == S_HOLD);
      end
      if (released) begin
        assert (chain.u_buffer.full || chain.u_buffer.drain_done);
      end
      if (counting) begin
        assert (chain.u_buffer.full && !chain.u_buffer.draining);
      end
      if (state == S_EMPTY) begin
        assert (!released);
      end
      if (state == S_FILL_PEAK || state == S_MERGE || state == S_DECIDE) begin
        assert (!released || release_count <= 14'd12 || after_pass);
        assert (chain.chain_enable && chain.u_pass.gate_enable);
      end
      if (state == S_FILL_PEAK) begin
        assert (!chain.u_pass.merge_pass);
        assert (chain.u_lane0.gate_enable);
        assert (chain.u_buffer.fill_valid && chain.u_buffer.fill_index == 13'd8191
                || chain.u_lane0.x_valid && chain.u_lane0.x_last || chain.u_lane0.y_valid && chain.u_lane0.y_last
                || chain.u_lane0.s_valid && chain.u_lane0.s_last || chain.u_lane0.p_valid && chain.u_lane0.p_last
                || chain.u_lane0.done);
      end
      if (state >= S_MERGE && state <= S_SWEEP) begin
        assert (!chain.u_buffer.fill_valid);
      end

      // correction
      if (!correcting) begin
        assert (!correction_busy && !chain.u_corr.done);
      end
      if (correcting) begin
        assert (since_start <= 14'd46);
        assert (chain.correction_enable);
        if (since_start == 14'd0) begin
          assert (chain.u_pass.correction_start && !correction_busy);
        end else if (since_start <= 14'd45) begin
          assert (correction_busy && correction_count == since_start[5:0]);
        end else begin
          assert (!correction_busy && chain.u_corr.done);
        end
      end

      // sweep
      if (chain.u_pass.go) begin
        assert (sweeping && since_start == 14'd47);
      end
      if (sweeping) begin
        assert (since_start >= 14'd47 && since_start <= 14'd4157);
        assert (chain.u_buffer.full && !chain.u_buffer.fill_valid);
        assert (chain.u_lane0.gate_enable);
        if (since_start >= 14'd48 && since_start <= 14'd4150) begin
          assert (lane1_running && chain.u_lane0.running);
        end
        if (lane0_done) begin
          assert (since_start == 14'd4157);
        end
      end
      if (lane1_running) begin
        assert (lane1_cycle + 14'd48 == since_start);
      end
      if (chain.u_lane0.running) begin
        assert (sweeping && chain.u_lane0.cycle + 14'd48 == since_start);
      end
      if (lane1_busy) begin
        assert (sweeping);
      end
      if (lane1_request) begin
        assert (since_start <= 14'd4155);
      end
      `LANE_SWEEP(chain.u_lane0, 13'd0, 13'd4095)
      `LANE_SWEEP(chain.g_lane1.u_lane1, 13'd4096, 13'd8191)
      if (lane1_done) begin
        assert (sweeping && since_start == 14'd4157);
      end
    end
  end

