--- a/tb/axi_master.svh
+++ b/tb/axi_master.svh
@@ -157,15 +157,22 @@
   int          reads_asked = 0;
   int          reads_served = 0;
 
+  int          write_asked_at;
+  int          read_asked_at;
+
   initial forever begin
     wait (writes_asked != writes_served);
+    write_asked_at = cycle;
     write_transaction(write_address, write_data, write_strobes, write_response);
+    late_write_seen(write_address, write_data, write_strobes, write_response, write_asked_at);
     writes_served = writes_asked;
   end
 
   initial forever begin
     wait (reads_asked != reads_served);
+    read_asked_at = cycle;
     read_transaction(read_address, read_data, read_response);
+    late_read_seen(read_address, read_data, read_response, read_asked_at);
     reads_served = reads_asked;
   end
 
--- a/tb/runs.svh
+++ b/tb/runs.svh
@@ -227,20 +227,27 @@
 
     wait_filled(1, 0, arrived);
     strobe_at(arrived + PASS_BUDGET + PASS_BUDGET / 2);
+    strobe_at(arrived + PASS_BUDGET + PASS_BUDGET / 2 + 300);
     wait_release_open(0, 0);
     wait_cycles(40);
     check_passes(0, 0, 2, 1);
+    late_expect(0, 1, "strobe during the last pass");
+    late_clear(0);
 
     // strobe during the drain
     while (chain0.released == 0 && chain0.gi_index < 2000)
       @(posedge core_clk);
     strobe_at(cycle + 3);
+    wait_cycles(8);
+    late_expect(0, 1, "strobe during the drain");
+    late_clear(0);
 
     wait_filled(2, 0, arrived);
     strobe_at(arrived + PASS_BUDGET / 2);
     wait_release_open(1, 0);
     wait_cycles(40);
     check_passes(0, 1, 1, 2);
+    late_expect(0, 0, "strobe during a pass");
     configure(settings[0][31:0], settings[1][31:0], settings[2][31:0], settings[3][31:0], 2);
 
     wait_filled(3, 0, arrived);
@@ -1231,6 +1238,8 @@
                        chain1.release_edge[symbol]));
     end
     wait_released(3, 1);
+    for (int chain = 0; chain < 2; chain++)
+      late_expect(chain, 1, "strobes between the arrivals and on the later one");
 
     // strobes around the first pass on both chains, with step 0
     configure(settings[0][31:0], 3, settings[2][31:0], 0, 16);
--- a/tb/seabed_ofdm_tb.sv
+++ b/tb/seabed_ofdm_tb.sv
@@ -201,6 +201,7 @@
       $display("FIGURE release_delay_min %0d", release_delay_low);
       $display("FIGURE release_delay_max %0d", release_delay_high);
     end
+    late_report();
     total = errors + chain0.errors + chain1.errors;
     $display("%s: %0d core cycles, %0d AXI writes, %0d AXI reads, %0d errors", test, cycle, axi_writes, axi_reads, total);
     if (total == 0)
@@ -211,6 +212,7 @@
   endtask
 
   `include "axi_master.svh"
+  `include "late_model.svh"
 
   // STROBE
   // strobe_at(e) makes the pin read high at edge e.
@@ -506,6 +508,7 @@
 
   `include "runs.svh"
   `include "wake_runs.svh"
+  `include "late_runs.svh"
 
   // TEN PASSES
   // The most passes that fit a symbol with one lane (make sim-lanes1).
@@ -544,6 +547,12 @@
       "wake_mimo": run_wake_mimo();
       "wake_axi": run_wake_axi();
       "wake_reset": run_wake_reset();
+      "late_start": run_late_start();
+      "late_mimo": run_late_mimo();
+      "late_partner": run_late_partner();
+      "late_disable": run_late_disable();
+      "late_reset": run_late_reset();
+      "late_clear": run_late_clear();
       "ten_passes": run_ten_passes();
       default: fail($sformatf("no run named %s", test));
     endcase
