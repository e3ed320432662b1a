diff --git a/tb/ce_model_pkg.sv b/tb/ce_model_pkg.sv
index 1deee06..c5cf671 100644
--- a/tb/ce_model_pkg.sv
+++ b/tb/ce_model_pkg.sv
@@ -252,11 +252,16 @@ package ce_model_pkg;
     d_q = slice(z_q);
   endfunction
 
+  // The decoder reads -512 as an erasure mark, so a sent component of -512 goes out as -511
+  function automatic logic [9:0] sent_field(longint z);
+    return (z == -512) ? 10'(-511) : 10'(z);
+  endfunction
+
   function automatic logic [19:0] pack_symbol(longint re, longint im);
     logic [9:0] field_i;
     logic [9:0] field_q;
-    field_i = 10'(re);
-    field_q = 10'(im);
+    field_i = sent_field(re);
+    field_q = sent_field(im);
     return {field_q, field_i};
   endfunction
 
@@ -276,6 +281,18 @@ package ce_model_pkg;
     int          phase_pass1;
     int          phase_pass2;
     ce_config_t  cfg;
+
+    // Components of beats 0 and 239 whose lane value is -512 or +511, indexed by
+    // {beat 239, Q, saturated, +511}
+    int unsigned full_scale [16] = '{default: 0};
+
+    function void count_full_scale(int beat, bit quadrature, longint unsaturated);
+      longint z;
+      z = sat(unsaturated, 10);
+      if (beat != 0 && beat != EAST_BEATS - 1) return;
+      if (z != -512 && z != 511) return;
+      full_scale[{beat != 0, quadrature, z != unsaturated, z > 0}]++;
+    endfunction
   endclass
 
   // The slice: input framing, training estimator, tracker, lanes
@@ -502,6 +519,8 @@ package ce_model_pkg;
           equalize(sample_i[k], sample_q[k], c, s, weight_i[k], weight_q[k],
                    u_i, u_q, z_i, z_q, d_i, d_q);
           out.beats[k / BEAT_SYMBOLS][20 * (k % BEAT_SYMBOLS) +: 20] = pack_symbol(z_i, z_q);
+          out.count_full_scale(k / BEAT_SYMBOLS, 1'b0, (weight_i[k] * u_i - weight_q[k] * u_q) >>> 14);
+          out.count_full_scale(k / BEAT_SYMBOLS, 1'b1, (weight_i[k] * u_q + weight_q[k] * u_i) >>> 14);
           if (cfg.lms_en) begin
             e_i = d_i - z_i;
             e_q = d_q - z_q;
diff --git a/tb/kittery_ce_tb.sv b/tb/kittery_ce_tb.sv
index 184d2bb..e3f22cb 100644
--- a/tb/kittery_ce_tb.sv
+++ b/tb/kittery_ce_tb.sv
@@ -300,6 +300,7 @@ module kittery_ce_tb;
   int          data_blocks_kept = 0;
   int          train_blocks_kept = 0;
   int          blocks_refused = 0;
+  int unsigned full_scale_sent [16] = '{default: 0};
 
   function automatic void mark_all_droppable();
     foreach (expected[i]) expected[i].droppable = 1'b1;
@@ -355,6 +356,7 @@ module kittery_ce_tb;
     end
     if (east_position == EAST_BEATS - 1) begin
       blocks_checked++;
+      foreach (full_scale_sent[n]) full_scale_sent[n] += east_block.full_scale[n];
       east_block = null;
     end
   endfunction
@@ -462,6 +464,7 @@ module kittery_ce_tb;
   int          sweep_count = 0;
   real         noise_sigma = 2.0;
   int          corner_samples = 0;
+  int          full_scale_turn = -1;
   int          source_tag = 0;
   logic [39:0] block_data [BLOCK_BEATS];
   source_block sources [int];
@@ -568,6 +571,15 @@ module kittery_ce_tb;
 
   // Stimulus: a channel per subcarrier, a walking common phase, noise, 64-QAM
 
+  // Full-scale kinds: training amplitude, then the data sample's I and Q. With NOISE_VAR at 0
+  // an amplitude of 128 (a unit channel) gives W = 4095 and one of 64 gives W = 8191, so that
+  // -512 and +256 come out at -512 and +511 without saturation and 320 saturates. The exact
+  // kinds need the lanes' rotation within about 2 degrees of zero.
+  localparam int FULL_SCALE_KINDS = 6;
+  localparam int FULL_SCALE_TRAIN [FULL_SCALE_KINDS] = '{128, 128, 64, 64, 64, 64};
+  localparam int FULL_SCALE_I [FULL_SCALE_KINDS] = '{-512, 0, 256, 0, -320, 320};
+  localparam int FULL_SCALE_Q [FULL_SCALE_KINDS] = '{0, -512, 0, 256, 320, -320};
+
   function automatic real uniform();
     return real'($urandom) / 4294967296.0;
   endfunction
@@ -612,6 +624,8 @@ module kittery_ce_tb;
     logic [9:0] sample_i;
     logic [9:0] sample_q;
     int corner;
+    int subcarrier;
+    int kind;
 
     source = new();
     common_phase = common_phase + (uniform() - 0.5) * 0.2;
@@ -627,6 +641,11 @@ module kittery_ce_tb;
       pilot_lag = 0.0;
       pilot_rotation_c = $cos(common_phase);
       pilot_rotation_s = $sin(common_phase);
+    end else if (full_scale_turn >= 0) begin
+      // A full-scale frame's data block keeps the training block's phase and takes no step
+      pilot_rotation_c = $cos(frame_phase);
+      pilot_rotation_s = $sin(frame_phase);
+      common_phase = frame_phase;
     end else begin
       target = frame_phase + TABLE_STEP * (real'(2 * (((sweep_from + sweep_count) * 53) % 128)) + 0.75);
       pilot_rotation_c = $cos(target - pilot_lag);
@@ -662,6 +681,23 @@ module kittery_ce_tb;
       block_data[k / 2][20 * (k % 2) +: 20] = {sample_q, sample_i};
     end
 
+    // Full-scale kinds in beat 0 (subcarriers 1 to 3) and beat 239 (956 to 959), moved on one
+    // place each frame, without noise
+    if (full_scale_turn >= 0) begin
+      for (int place = 0; place < 7; place++) begin
+        subcarrier = (place < 3) ? place + 1 : SUBCARRIERS - 7 + place;
+        kind = (place + full_scale_turn) % FULL_SCALE_KINDS;
+        if (train) begin
+          sample_i = 10'(FULL_SCALE_TRAIN[kind] * model.word.train_sign_i(subcarrier));
+          sample_q = 10'(FULL_SCALE_TRAIN[kind] * model.word.train_sign_q(subcarrier));
+        end else begin
+          sample_i = 10'(FULL_SCALE_I[kind]);
+          sample_q = 10'(FULL_SCALE_Q[kind]);
+        end
+        block_data[subcarrier / 2][20 * (subcarrier % 2) +: 20] = {sample_q, sample_i};
+      end
+    end
+
     // Tiny and zero training samples reach the reciprocal's edge cases
     if (train) begin
       for (int n = 0; n < corner_samples; n++) begin
@@ -863,6 +899,17 @@ module kittery_ce_tb;
     end
   endtask
 
+  // Each kind of full-scale component must have been sent in beats 0 and 239
+  function automatic void check_full_scale();
+    string name;
+    foreach (full_scale_sent[n]) begin
+      name = $sformatf("beat %0d %s %s", n[3] ? 239 : 0, n[2] ? "Q" : "I", n[0] ? "+511" : "-512");
+      name = {name, n[1] ? " saturated" : " exact"};
+      $display("full scale %s: %0d", name, full_scale_sent[n]);
+      if (full_scale_sent[n] == 0) fail($sformatf("no component sent at %s", name));
+    end
+  endfunction
+
   // Resets
 
   function automatic bit near_edge(realtime last, real half_period);
@@ -1357,6 +1404,20 @@ module kittery_ce_tb;
     push_frame(15);
     drain();
     check_status("apb recovery");
+
+    // Soft components at -512 and +511 in beats 0 and 239, on I and Q, with and without
+    // saturation. Each frame's data block keeps its training block's phase.
+    write_config_quiet(REG_NOISE_VAR, 32'd0);
+    confirm_config();
+    full_scale_sent = '{default: 0};
+    for (int turn = 0; turn < FULL_SCALE_KINDS; turn++) begin
+      full_scale_turn = turn;
+      push_frame(1);
+    end
+    full_scale_turn = -1;
+    drain();
+    check_full_scale();
+    check_status("apb full scale");
   endtask
 
   // rst_core_n alone, in traffic and idle, with credits returned during it
