--- a/rtl/core_regs.v
+++ b/rtl/core_regs.v
@@ -55,6 +55,9 @@
   input  [31:0] pass_max,
   input  [39:0] pass_total,
   input  [63:0] symbols,
+  // symbol timing
+  input         strobe,
+  input  [1:0]  fill_done,         // {chain 1, chain 0}
   output        wake
 );
 
@@ -189,6 +192,26 @@
     end
   end
 
+  // LATE SYMBOLS
+  // Keep arrived equal to the pass controller's release term, so that a strobe is late exactly
+  // when no symbol leaves on it.
+  reg [1:0] in_step;
+  reg [1:0] late_sticky;
+
+  wire [1:0] arrived = fill_done & ({2{~mimo_q}} | {fill_done[0], fill_done[1]});
+  wire [1:0] late = {2{strobe}} & chain_active & in_step & ~arrived;
+  wire [1:0] late_clear = {status_chain, ~status_chain} & {2{status_write & bus_wdata[4]}};
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      in_step <= 2'b00;
+      late_sticky <= 2'b00;
+    end else begin
+      in_step <= chain_active & (in_step | ({2{strobe}} & arrived));
+      late_sticky <= (late_sticky & ~late_clear) | late;
+    end
+  end
+
   // STATUS READ
   reg [31:0] status_value;
 
@@ -196,7 +219,7 @@
     case (offset)
       3'd0: status_value = {20'd0, chain_active[status_chain], symbol_held[status_chain],
                             pass_running[status_chain], kernel_load_active[status_chain],
-                            4'd0, sticky[4 * status_chain +: 4]};
+                            3'd0, late_sticky[status_chain], sticky[4 * status_chain +: 4]};
       3'd1: status_value = {27'd0, pass_count[5 * status_chain +: 5]};
       3'd2: status_value = {16'd0, pass_max[16 * status_chain +: 16]};
       3'd3: status_value = {12'd0, pass_total[20 * status_chain +: 20]};
@@ -223,6 +246,6 @@
 
   // A set waiting for the chains needs no clock until one of them takes it.
   assign wake = cfg_capture | cfg_apply | (deferred & ~waiting) | (|set_taken) | follow_q | (|err_pulse) | bus_valid
-              | (mimo_q ^ mimo_now);
+              | (mimo_q ^ mimo_now) | strobe | (|(in_step & ~chain_active));
 
 endmodule
--- a/rtl/seabed_ofdm.v
+++ b/rtl/seabed_ofdm.v
@@ -393,6 +393,8 @@
     .pass_max({pass_max1, pass_max0}),
     .pass_total({pass_total1, pass_total0}),
     .symbols({symbols1, symbols0}),
+    .strobe(strobe_q),
+    .fill_done(fill_done),
     .wake(core_regs_wake)
   );
 
