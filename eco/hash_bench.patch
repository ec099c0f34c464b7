--- a/tb/mcfe_tb.sv
+++ b/tb/mcfe_tb.sv
@@ -18,6 +18,7 @@
   localparam int STRIDES [4] = '{13, 11, 15, 17};
   localparam int STRIDE_OFFSETS [4] = '{9, 5, 3, 12};
   localparam int PAIR_ENTRIES [4] = '{16, 24, 40, 32};
+  localparam int ALIAS_OFFSETS = 24;
 
   tb_env env;
   bit setup_done = 1'b0;
@@ -980,6 +981,19 @@
     tb_stream_cfg cfg;
     mc_profile(100, 100, 0, 2, 10, 0);
     env.tx_ready_pct = 100;
+
+    section("buffers 4 GB apart at the same offsets");
+    cfg = new();
+    cfg.read_pct = 100;
+    cfg.headers_min = 4;
+    cfg.headers_max = 6;
+    cfg.poison_pct = 0;
+    alias_lines(cfg);
+    throughput("alias_read_gbps", cfg, cfg.lines.size(), sustained_goal());
+    drain(200, 20000.0);
+    alias_check(cfg.made);
+
+    section("random lines");
     cfg = new();
     cfg.read_pct = 100;
     cfg.headers_min = 4;
@@ -1022,6 +1036,66 @@
                        (to_ns - from_ns)));
   endtask
 
+  // Sixteen buffers 4 GB apart, one for each value of A[35:32], are accessed at the same offsets, buffer by
+  // buffer at each offset. Every offset is on channel 0 while A[35:32] is 0, which is where a hash without
+  // those bits puts the whole set.
+  function automatic void alias_lines(tb_stream_cfg cfg);
+    line_t offset;
+    cfg.lines.delete();
+    for (int i = 0; i < scaled(ALIAS_OFFSETS); i++) begin
+      offset = line_t'(env.rng.next());
+      offset[29:26] = 4'd0;
+      offset[1:0] = offset[1:0] ^ 2'(chan_of(offset));
+      for (int buffer = 0; buffer < 16; buffer++)
+        cfg.lines.push_back(offset | (line_t'(buffer) << 26));
+    end
+  endfunction
+
+  // The four lines of an offset that share a channel differ in A[35:32], so they must take four banks.
+  // Each offset puts exactly four lines on each channel, so the split of the whole set must be exact.
+  function automatic void alias_check(tb_request made [$]);
+    tb_request request;
+    int taken [4];
+    int group [4];
+    logic [31:0] banks [4];
+    if (env.abort)
+      return;
+    foreach (taken[c])
+      taken[c] = 0;
+    for (int first = 0; first < made.size(); first += 16) begin
+      foreach (group[c]) begin
+        group[c] = 0;
+        banks[c] = '0;
+      end
+      for (int i = first; i < first + 16 && i < made.size(); i++) begin
+        request = made[i];
+        if (!request.east_seen) begin
+          env.fail($sformatf("%s matched no descriptor at an east port", request.describe()));
+          continue;
+        end
+        if (request.east_chan != chan_of(request.line))
+          env.fail($sformatf("%s left port %0d, the hash gives channel %0d", request.describe(), request.east_chan,
+                             chan_of(request.line)));
+        if (request.east_bank != bank_of(request.line))
+          env.fail($sformatf("%s has bank %0d at the east port, the hash gives bank %0d", request.describe(),
+                             request.east_bank, bank_of(request.line)));
+        taken[request.east_chan]++;
+        group[request.east_chan]++;
+        banks[request.east_chan][request.east_bank] = 1'b1;
+      end
+      foreach (group[c])
+        if (group[c] != 4 || $countones(banks[c]) != 4)
+          env.fail($sformatf("offset line %h: channel %0d took %0d lines in %0d banks, 4 in 4 needed",
+                             made[first].line[25:0], c, group[c], $countones(banks[c])));
+    end
+    env.note($sformatf("lines 4 GB apart: %0d, %0d, %0d and %0d of %0d on channels 0 to 3", taken[0], taken[1],
+                       taken[2], taken[3], made.size()));
+    foreach (taken[c])
+      if (taken[c] != made.size() / 4)
+        env.fail($sformatf("channel %0d took %0d of %0d lines 4 GB apart, %0d needed", c, taken[c], made.size(),
+                           made.size() / 4));
+  endfunction
+
   task automatic test_allwrite();
     tb_stream_cfg cfg;
     int beats;
@@ -1030,6 +1104,20 @@
     bit measured;
     mc_profile(100, 100, 0, 2, 10, 0);
     env.tx_ready_pct = 100;
+
+    section("buffers 4 GB apart at the same offsets");
+    cfg = new();
+    cfg.read_pct = 0;
+    cfg.headers_min = 3;
+    cfg.headers_max = 4;
+    cfg.data_first_pct = 70;
+    alias_lines(cfg);
+    cfg.limit = cfg.lines.size();
+    stream(cfg);
+    drain(200, 20000.0);
+    alias_check(cfg.made);
+
+    section("random lines");
     cfg = new();
     cfg.read_pct = 0;
     cfg.headers_min = 3;
--- a/tb/mcfe_tb_pkg.sv
+++ b/tb/mcfe_tb_pkg.sv
@@ -26,7 +26,7 @@
   // address map and channel hash
   function automatic int chan_of(line_t line);
     logic [1:0] channel;
-    channel = line[1:0] ^ line[7:6] ^ line[13:12] ^ line[19:18] ^ line[25:24];
+    channel = line[1:0] ^ line[7:6] ^ line[13:12] ^ line[19:18] ^ line[25:24] ^ line[27:26] ^ line[29:28];
     return int'(channel);
   endfunction
 
@@ -40,7 +40,7 @@
 
   function automatic int bank_of(line_t line);
     logic [4:0] bank;
-    bank = line[13:9] ^ line[18:14];
+    bank = line[13:9] ^ line[18:14] ^ {1'b0, line[29:26]};
     return int'(bank);
   endfunction
 
@@ -54,8 +54,8 @@
     line = '0;
     line[29:14] = 16'(row);
     line[8:2] = 7'(col);
-    line[13:9] = 5'(bank) ^ line[18:14];
-    fold = line[7:6] ^ line[13:12] ^ line[19:18] ^ line[25:24];
+    line[13:9] = 5'(bank) ^ line[18:14] ^ {1'b0, line[29:26]};
+    fold = line[7:6] ^ line[13:12] ^ line[19:18] ^ line[25:24] ^ line[27:26] ^ line[29:28];
     line[1:0] = 2'(channel) ^ fold;
     return line;
   endfunction
@@ -136,6 +136,8 @@
     // east side
     bit east_seen = 0;
     real t_east = 0.0;
+    int east_chan = -1;
+    int east_bank = -1;
     int east_slot = 0;
     logic [1:0] east_bias = '0;
     int wd_beats = 0;
@@ -239,6 +241,8 @@
     int bank = -1;
     int rows [$];
     int cols = 0;
+    line_t lines [$];
+    tb_request made [$];
     int limit = -1;
     int issued = 0;
   endclass
@@ -438,6 +442,8 @@
       line_t line;
       int channel;
       int choices [$];
+      if (cfg.lines.size() > 0)
+        return cfg.lines[cfg.issued % cfg.lines.size()];
       for (int c = 0; c < 4; c++)
         if (cfg.chan_mask[c])
           choices.push_back(c);
@@ -464,8 +470,12 @@
 
     function tb_request stream_request(tb_stream_cfg cfg);
       bit write;
+      tb_request request;
       write = !rng.chance(cfg.read_pct);
-      return new_request(write, stream_line(cfg), rng.chance(cfg.poison_pct), 4'(rng.range(0, 15)));
+      request = new_request(write, stream_line(cfg), rng.chance(cfg.poison_pct), 4'(rng.range(0, 15)));
+      if (cfg.lines.size() > 0)
+        cfg.made.push_back(request);
+      return request;
     endfunction
 
     // flit plans
@@ -1026,6 +1036,8 @@
         hit("east_after_reset");
       request.east_seen = 1'b1;
       request.t_east = now;
+      request.east_chan = channel;
+      request.east_bank = int'(desc[MD_BANK_LSB +: BANK_BITS]);
       request.east_slot = int'(desc[MD_SLOT_LSB +: SLOT_INDEX_BITS]);
       request.east_bias = bias;
       bias_observe(request, bias);
