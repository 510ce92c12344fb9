--- a/rtl/hic.sv
+++ b/rtl/hic.sv
@@ -102,6 +102,12 @@
   logic switch_hold;
   logic residual_valid;
   logic [31:0] residual;
+  logic shadow;
+  logic [31:0] output_sample;
+
+  // the rx port register holds sample n until cycle s + 5, so it still holds it when e(n) is pushed in
+  // cycle s + 3
+  assign output_sample = shadow ? rx_sample : residual;
 
   hic_axis_in u_obs_port (
     .clk       (clk_core),
@@ -129,7 +135,7 @@
     .clk      (clk_core),
     .reset    (reset),
     .push     (residual_valid),
-    .push_data(residual),
+    .push_data(output_sample),
     .room     (room),
     .tdata    (rxo_tdata),
     .tvalid   (rxo_tvalid),
@@ -446,6 +452,7 @@
     .read_data            (core_read_data),
     .adapt_enable         (adapt_enable),
     .cal_term             (cal_term),
+    .shadow               (shadow),
     .mu_cancel            (mu_cancel),
     .mu_eq                (mu_eq),
     .delay_d              (delay_d),
--- a/rtl/hic_regs.sv
+++ b/rtl/hic_regs.sv
@@ -15,6 +15,7 @@
 
   output logic adapt_enable,
   output logic cal_term,
+  output logic shadow,
   output logic [4:0] mu_cancel,
   output logic [4:0] mu_eq,
   output logic [10:0] delay_d,
@@ -127,6 +128,7 @@
     if (reset) begin
       adapt <= 1'b0;
       cal_term <= 1'b0;
+      shadow <= 1'b0;
       mu_cancel <= 5'd14;
       mu_eq <= 5'd14;
       nco2_freq <= '0;
@@ -139,6 +141,7 @@
         4'h1: begin
           adapt <= write_data[0];
           cal_term <= write_data[1];
+          shadow <= write_data[2];
         end
         4'h3: begin
           mu_cancel <= write_data[4:0];
@@ -246,7 +249,7 @@
   always_comb begin
     case (address[3:0])
       4'h0: register_word = 32'h48494301;
-      4'h1: register_word = {30'd0, cal_term, adapt};
+      4'h1: register_word = {29'd0, shadow, cal_term, adapt};
       4'h2: register_word = {22'd0, train_busy, cal_busy, 4'd0, train_done, cal_done, clamp, underrun};
       4'h3: register_word = {19'd0, mu_eq, 3'd0, mu_cancel};
       4'h4: register_word = {10'd0, delay_fraction, 5'd0, delay_d};
