--- a/tb/hic_tb.sv
+++ b/tb/hic_tb.sv
@@ -19,6 +19,12 @@
   localparam int END = 'h0E;
   localparam int SIZE_ERROR = 'h0F;
   localparam int SWITCH_RESET_AHB = 'h10;
+  localparam int SHADOW_EXPECT = 'h11;
+  localparam int BACKPRESSURE = 'h12;
+
+  // register map
+  localparam int unsigned CTRL_ADDRESS = 'h004;
+  localparam int SHADOW_BIT = 2;
 
   // timing of the block and its neighbors
   localparam real CLOCK_B_NS = 1.0173;
@@ -127,6 +133,7 @@
   int unsigned obs_words[$];
   int unsigned rx_words[$];
   int unsigned expect_words[$];
+  int unsigned shadow_words[$];
   int unsigned command_words[$];
 
   // bench state
@@ -163,6 +170,20 @@
   logic offer_in_reset = 1'b0;
   logic output_hold = 1'b0;
 
+  // shadow mode
+  // each output may take expect.hex (bit 0 of its choice) or shadow.hex (bit 1). SHADOW counts as written for
+  // RX handshakes on core edges after the write's last HCLK edge, and outputs in flight meanwhile may take either.
+  logic shadow_loaded = 1'b0;
+  logic shadow_value = 1'b0;
+  logic shadow_changing = 1'b0;
+  logic shadow_target = 1'b0;
+  real shadow_end_time = -1.0;
+  logic [1:0] output_choice[];
+  int shadow_free = 0;
+  int shadow_free_cleaned = 0;
+  int shadow_free_raw = 0;
+  int shadow_writes_in_traffic = 0;
+
   // output checking
   int expect_index = 0;
   int outputs_due = 0;
@@ -221,6 +242,7 @@
   // ahb master
   logic ahb_abort = 1'b0;
   real ahb_start_time = -1.0;
+  real ahb_end_time = -1.0;
 
   function automatic void fail(input string message);
     $display("BENCH FAIL cycle %0d, %0.3f ns, command %0d: %s", cycle, $realtime, command_index, message);
@@ -431,6 +453,10 @@
     logic output_handshake;
     logic handover;
     c = sampled_cycle;
+    if (shadow_changing && shadow_end_time >= 0.0 && $realtime - 0.05 > shadow_end_time + 0.001) begin
+      shadow_value = shadow_target;
+      shadow_changing = 1'b0;
+    end
     obs_handshake = sampled_obs_tvalid && sampled_obs_tready;
     rx_handshake = sampled_rxi_tvalid && sampled_rxi_tready;
     output_handshake = sampled_rxo_tvalid && sampled_rxo_tready;
@@ -560,9 +586,8 @@
         fail($sformatf("output %08h taken with no RX sample waiting for it", sampled_rxo_tdata));
       end else if (expect_index >= expect_words.size()) begin
         fail($sformatf("output %0d is beyond the %0d expected words", expect_index, expect_words.size()));
-      end else if (sampled_rxo_tdata != expect_words[expect_index]) begin
-        fail($sformatf("rxo sample %0d: got %08h, expected %08h",
-                       expect_index, sampled_rxo_tdata, expect_words[expect_index]));
+      end else begin
+        check_output(expect_index, sampled_rxo_tdata);
       end
       expect_index++;
       outputs_checked++;
@@ -586,6 +611,12 @@
       rx_since_reset++;
       pending_cycles.push_back(c);
       pending_clean.push_back(expect_index == outputs_due);
+      if (outputs_due < output_choice.size()) begin
+        output_choice[outputs_due] = shadow_changing ? 2'b11 : shadow_value ? 2'b10 : 2'b01;
+        if (shadow_changing) begin
+          shadow_free++;
+        end
+      end
       outputs_due++;
       if (window_open && interval_open) begin
         interval_sum[sampled_select] += longint'(c) - longint'(last_rx_cycle);
@@ -604,6 +635,57 @@
     end
   endfunction
 
+  function automatic void check_output(input int index, input logic [31:0] data);
+    logic [1:0] choice;
+    logic cleaned;
+    logic raw;
+    choice = index < output_choice.size() ? output_choice[index] : 2'b01;
+    if (choice[1] && !shadow_loaded) begin
+      fail($sformatf("rxo sample %0d taken with SHADOW at 1, and the case has no shadow.hex", index));
+      return;
+    end
+    cleaned = choice[0] && data == expect_words[index];
+    raw = choice[1] && data == shadow_words[index];
+    case (choice)
+      2'b01: if (!cleaned) begin
+        fail($sformatf("rxo sample %0d: got %08h, expected %08h", index, data, expect_words[index]));
+      end
+      2'b10: if (!raw) begin
+        fail($sformatf("rxo sample %0d with SHADOW at 1: got %08h, expected %08h", index, data, shadow_words[index]));
+      end
+      default: begin
+        if (!cleaned && !raw) begin
+          fail($sformatf("rxo sample %0d in flight at a SHADOW write: got %08h, expected %08h or %08h",
+                         index, data, expect_words[index], shadow_words[index]));
+        end
+        if (cleaned) begin
+          shadow_free_cleaned++;
+        end else if (raw) begin
+          shadow_free_raw++;
+        end
+      end
+    endcase
+  endfunction
+
+  // outputs not yet taken when the write starts may take either value
+  function automatic void shadow_write_start(input logic value);
+    if (shadow_changing) begin
+      shadow_value = shadow_target;
+      shadow_changing = 1'b0;
+    end
+    if (value == shadow_value) begin
+      return;
+    end
+    shadow_target = value;
+    shadow_changing = 1'b1;
+    shadow_end_time = -1.0;
+    shadow_free = 0;
+    for (int i = expect_index; i < outputs_due && i < output_choice.size(); i++) begin
+      output_choice[i] = 2'b11;
+      shadow_free++;
+    end
+  endfunction
+
   // observation samples of the command that must be in before RX sample i is offered
   function automatic int obs_needed(input int i);
     int needed;
@@ -796,6 +878,7 @@
       end
     end
     @(posedge hclk);
+    ahb_end_time = $realtime;
     #0.2;
     ahb_idle();
     ahb_start_time = $realtime;
@@ -840,6 +923,8 @@
     rx_since_reset = 0;
     obs_since_reset = 0;
     interval_open = 1'b0;
+    shadow_value = 1'b0;
+    shadow_changing = 1'b0;
     fork
       begin
         #(CORE_RESET_NS);
@@ -929,7 +1014,7 @@
   function automatic int argument_count(input int opcode);
     case (opcode)
       WRITE, READ, WRITE_ERROR, STREAM, RESET_CORE, RESET_BOTH, SIZE_ERROR: return 2;
-      READ_ERROR, SWITCH, WAIT: return 1;
+      READ_ERROR, SWITCH, WAIT, BACKPRESSURE: return 1;
       RESET_AHB: return 3;
       SWITCH_RESET_AHB: return 4;
       default: return 0;
@@ -970,6 +1055,7 @@
     load_words("rx.hex", rx_words);
     load_words("expect.hex", expect_words);
     load_words("commands.hex", command_words);
+    output_choice = new[expect_words.size()];
 
     // power-on reset
     #1.0;
@@ -1005,9 +1091,21 @@
       end
       case (opcode)
         WRITE: begin
+          logic in_traffic;
           if (!job_active) settle();
+          in_traffic = job_active;
+          if (word1 == CTRL_ADDRESS) begin
+            shadow_write_start(word2[SHADOW_BIT]);
+          end
           ahb_access(1'b1, word1, word2, 3'd2, error, value);
           if (error) fail($sformatf("write %08h to %03h ended with ERROR", word2, word1));
+          if (word1 == CTRL_ADDRESS && shadow_changing) begin
+            shadow_end_time = ahb_end_time;
+            if (in_traffic) begin
+              shadow_writes_in_traffic++;
+              if (shadow_free == 0) fail("SHADOW written in traffic with no sample in flight");
+            end
+          end
         end
         READ: begin
           if (!job_active) settle();
@@ -1104,6 +1202,18 @@
             progress_cycle = cycle;
           end
         end
+        SHADOW_EXPECT: begin
+          load_words("shadow.hex", shadow_words);
+          if (shadow_words.size() != expect_words.size()) begin
+            stop($sformatf("shadow.hex holds %0d words and expect.hex %0d", shadow_words.size(), expect_words.size()));
+          end
+          shadow_loaded = 1'b1;
+        end
+        BACKPRESSURE: begin
+          if (word1 > 90) stop($sformatf("backpressure of %0d%%", word1));
+          backpressure = int'(word1);
+          $display("hic_tb: backpressure %0d%% from cycle %0d", backpressure, cycle);
+        end
         FIGURES: begin
           wait_job();
           window_open = 1'b0;
@@ -1120,6 +1230,10 @@
           end
           $display("hic_tb: %0d outputs checked, %0d RX and %0d observation samples, %0d AHB accesses",
                    outputs_checked, rx_position, obs_position, ahb_accesses);
+          if (shadow_loaded) begin
+            $display("hic_tb: %0d SHADOW writes in traffic, %0d outputs in flight at them taken cleaned and %0d as received",
+                     shadow_writes_in_traffic, shadow_free_cleaned, shadow_free_raw);
+          end
           $display("FIGURE cycles %0d", cycle);
           if (failures == 0) begin
             passed = 1'b1;
