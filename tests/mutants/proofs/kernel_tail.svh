// SWEEP TAIL
// Edges of the chain clock since the last fetch of a sweep (held at 8). The mutated end count
// makes one more fetch four edges after it, which loads the lane registers at the seventh edge,
// so those hold another word (stale) until the first delivery of the next sweep. A reset clears
// no data register, so it leaves stale as it is.
`define KERNEL_TAIL(kernel, clock, reset) \
  wire final_fetch = kernel.fetch_now && kernel.words_left == 12'd1 && !kernel.go && kernel.gate_enable; \
  wire delivery = kernel.fetch_pipe[2] && kernel.gate_enable; \
  reg [3:0] tail; \
  reg stale; \
  always @(posedge clock or negedge reset) begin \
    if (!reset) begin \
      tail <= 4'd8; \
    end else if (final_fetch) begin \
      tail <= 4'd0; \
    end else if (tail != 4'd8) begin \
      tail <= tail + 4'd1; \
    end \
  end \
  always @(posedge clock) begin \
    if (reset && tail == 4'd6) begin \
      stale <= 1'b1; \
    end else if (delivery) begin \
      stale <= 1'b0; \
    end \
  end \
  wire in_tail = tail <= 4'd7;
