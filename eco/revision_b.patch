--- a/rtl/pqd_issue.sv
+++ b/rtl/pqd_issue.sv
@@ -118,7 +118,7 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       credit_q <= 1'b0;
-      credit_count_q <= 5'd16;
+      credit_count_q <= 5'd24;
     end else begin
       credit_q <= tile_credit;
       credit_count_q <= credit_count_q + {4'b0000, credit_q} - {4'b0000, issue_record};
--- a/rtl/pqd_tap.sv
+++ b/rtl/pqd_tap.sv
@@ -1,5 +1,5 @@
 module pqd_tap #(
-  parameter logic [31:0] IDCODE = 32'h1505_1001
+  parameter logic [31:0] IDCODE = 32'h2505_1001
 ) (
   input  logic        tck,
   input  logic        trst_n,
--- a/tb/pqd_tb.sv
+++ b/tb/pqd_tb.sv
@@ -3,10 +3,16 @@
 module pqd_tb;
 
   localparam int SLICES = 8;
-  localparam int PLACES = 16;
+  localparam int PLACES = 24;
+  // Full rate needs one credit for each cycle of the loop, and the block itself takes
+  // CREDIT_LOOP of them, so the receiver keeps the rest.
+  localparam int CREDIT_LOOP = 10;
+  localparam int RECEIVER_SHARE = PLACES - CREDIT_LOOP;
+  // 1200 cycles are whole loops of 24 and of 25 cycles, so the credits bound the count exactly.
+  localparam longint SHARE_WINDOW = 1200;
   localparam longint MARCH_CYCLES = 2560;
   localparam longint BIST_OVERHEAD = 40;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1505_1001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2505_1001;
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
@@ -548,6 +554,7 @@
 
   // run control
   string test_name;
+  string next_test;
   int seed;
   real period_ns;
   real tck_offset_ns;
@@ -569,6 +576,9 @@
   int receiver_occupancy [SLICES];
   int credits_owed [SLICES];
   longint release_edge [SLICES][$];
+  longint window_first_edge;
+  longint window_end_edge;
+  longint window_edges [SLICES][$];
 
   // reset and ready bookkeeping
   realtime reset_fall_time;
@@ -745,7 +755,7 @@
     end
   end
 
-  // tile receivers: 16 places each, a credit returned a programmable delay after each tile
+  // tile receivers: 24 places each, a credit returned a programmable delay after each tile
   always @(negedge clk) begin
     longint sample_edge;
     sample_edge = cycle + 1;
@@ -758,6 +768,8 @@
           release_edge[k].push_back(sample_edge + receiver_delay[k]);
           tiles_received[k]++;
           tiles_total++;
+          if (sample_edge >= window_first_edge && sample_edge < window_end_edge)
+            window_edges[k].push_back(sample_edge);
           last_latency[k] = model.tile(k, tile_data[256*k +: 256], sample_edge);
         end
         // a held receiver frees only the places granted to it
@@ -1238,6 +1250,23 @@
     $finish;
   endtask
 
+  task automatic run_test(input string name);
+    case (name)
+      "decode": test_decode();
+      "workload": test_workload();
+      "starve": test_starve();
+      "core_reset": test_core_reset();
+      "tap_reset": test_tap_reset();
+      "resets": test_resets();
+      "bist": test_bist();
+      "malformed": test_malformed();
+      "bist_fault": test_bist_fault();
+      "credit_share": test_credit_share();
+      "config_behind_stall": test_config_behind_stall();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // about three times each run's own length
   function automatic real watchdog_ns(input string name);
     case (name)
@@ -1250,6 +1279,8 @@
       "bist": return 65000.0;
       "malformed": return 30000.0;
       "bist_fault": return 15000.0;
+      "credit_share": return 9000.0;
+      "config_behind_stall": return 2000.0;
       default: return 1000.0;
     endcase
   endfunction
@@ -1696,7 +1727,7 @@
     join
     wait_cycles(150);
 
-    // credits returned while rst_n is low are discarded, so with every receiver full no slice passes 16 tiles
+    // credits returned while rst_n is low are discarded, so with every receiver full no slice passes 24 tiles
     credits_in_reset = 1'b1;
     core_reset_pulse(8, random_phase());
     credits_in_reset = 1'b0;
@@ -2159,6 +2190,177 @@
     bist_full_run(low_cycles);
   endtask
 
+  // receivers that use their whole share of the credit loop, then one cycle more
+  // A receiver delay of one cycle returns the credit from a register loaded at the edge
+  // that samples the tile, which closes the loop in CREDIT_LOOP cycles, so the share adds
+  // to that delay. Both rates run in one power-up, the slower after a drain, when no tile
+  // and no credit is in flight.
+  task automatic test_credit_share();
+    int loop_cycles;
+    longint bound_tiles;
+    longint spacing;
+    longint closest;
+    longint fewest;
+    power_up();
+    load_config(16);
+    gap_percent = 0;
+    for (int extra_cycles = 0; extra_cycles < 2; extra_cycles++) begin
+      loop_cycles = CREDIT_LOOP + RECEIVER_SHARE + extra_cycles;
+      for (int k = 0; k < SLICES; k++) begin
+        receiver_delay[k] = 1 + RECEIVER_SHARE + extra_cycles;
+        window_edges[k].delete();
+      end
+      traffic_start(100);
+
+      // a window of whole loops, after four loops to settle
+      window_first_edge = cycle + 4 * loop_cycles + 20;
+      window_end_edge = window_first_edge + SHARE_WINDOW;
+      wait_cycles(4 * loop_cycles + 20 + SHARE_WINDOW + 2);
+      traffic_stop();
+      drain(2000);
+
+      // The credits bound the count, since tile n + PLACES waits for the credit of tile n,
+      // and that tile follows exactly one loop later whenever its record was waiting.
+      bound_tiles = (loop_cycles > PLACES) ? SHARE_WINDOW * PLACES / loop_cycles : SHARE_WINDOW;
+      fewest = SHARE_WINDOW;
+      for (int k = 0; k < SLICES; k++) begin
+        closest = SHARE_WINDOW;
+        for (int n = 0; n + PLACES < window_edges[k].size(); n++) begin
+          spacing = window_edges[k][n + PLACES] - window_edges[k][n];
+          if (spacing < closest)
+            closest = spacing;
+        end
+        if (window_edges[k].size() < fewest)
+          fewest = window_edges[k].size();
+        if (extra_cycles == 0) begin
+          if (window_edges[k].size() != SHARE_WINDOW)
+            fail($sformatf("slice %0d delivered %0d tiles in %0d cycles with each credit returned %0d cycles after its tile, the interface gives a tile every cycle (256 weights) on %0d credits",
+                           k, window_edges[k].size(), SHARE_WINDOW, RECEIVER_SHARE, PLACES));
+        end
+        else begin
+          if (window_edges[k].size() >= SHARE_WINDOW)
+            fail($sformatf("slice %0d delivered a tile every cycle for %0d cycles on a loop of %0d cycles, which %0d credits cannot cover",
+                           k, SHARE_WINDOW, loop_cycles, PLACES));
+          else if (window_edges[k].size() > bound_tiles)
+            fail($sformatf("slice %0d delivered %0d tiles in %0d cycles, more than the %0d that a loop of %0d cycles allows on %0d credits",
+                           k, window_edges[k].size(), SHARE_WINDOW, bound_tiles, loop_cycles, PLACES));
+          if (closest != loop_cycles)
+            fail($sformatf("slice %0d: tile n + %0d follows tile n by %0d cycles at the closest, the credit loop gives %0d",
+                           k, PLACES, closest, loop_cycles));
+        end
+      end
+      $display("%s: credits returned %0d cycles after the tile, loop %0d cycles, at least %0d tiles a slice in %0d cycles, at most %0d allowed",
+               test_name, RECEIVER_SHARE + extra_cycles, loop_cycles, fewest, SHARE_WINDOW, bound_tiles);
+    end
+  endtask
+
+  // records on every lane that read one codeword of a bank under one layout
+  task automatic send_reader(input int bank, input int address, input int layout);
+    stim.set_lanes_random();
+    stim.set_lanes_field(8 * bank, 8, address);
+    stim.set_lanes_field(54, 2, layout);
+    send_lane_records(1'b0);
+  endtask
+
+  // a word waiting in the skid entry with a word of another kind offered behind it
+  // Every receiver is held, so each slice spends its credits and its next record waits at
+  // the head of the input buffer while the word after it fills the skid entry. A layout
+  // word can wait there ahead of another kind only when its packet is cut after word 0.
+  task automatic test_config_behind_stall();
+    string pair_name [5];
+    longint start_tiles [SLICES];
+    longint delivered;
+    int records;
+    int bank;
+    int address;
+    int layout;
+    power_up();
+    load_config(16);
+    set_delays(1, 1);
+    gap_percent = 0;
+    pair_name = '{"codebook word in the skid entry, record behind it",
+                  "codebook word in the skid entry, layout packet behind it",
+                  "record in the skid entry, codebook word behind it",
+                  "record in the skid entry, layout packet behind it",
+                  "layout word of a cut packet in the skid entry, record behind it"};
+    for (int pair = 0; pair < 5; pair++) begin
+      bank = pair % 4;
+      address = $urandom % 16;
+      layout = (pair + 1) % 4;
+      for (int k = 0; k < SLICES; k++) begin
+        start_tiles[k] = tiles_received[k];
+        receiver_hold[k] = 1'b1;
+      end
+
+      // every credit spent, and one record more that waits
+      repeat (PLACES + 1)
+        send_record_beat(1'b0);
+      records = PLACES + 1;
+
+      fork
+        begin
+          case (pair)
+            0: begin
+              stim.fill_codewords(1);
+              send_config(1, 8'hFF, bank, address, 1);
+              send_reader(bank, address, layout);
+              records += 1;
+            end
+            1: begin
+              stim.fill_codewords(1);
+              send_config(1, 8'hFF, bank, address, 1);
+              stim.fill_layout(pair);
+              send_config(2, 8'hFF, layout, 0, 4);
+              send_reader(bank, address, layout);
+              records += 1;
+            end
+            2: begin
+              send_reader(bank, address, layout);
+              stim.fill_codewords(1);
+              send_config(1, 8'hFF, bank, address, 1);
+              send_reader(bank, address, layout);
+              records += 2;
+            end
+            3: begin
+              send_reader(bank, address, layout);
+              stim.fill_layout(pair);
+              send_config(2, 8'hFF, layout, 0, 4);
+              send_reader(bank, address, layout);
+              records += 2;
+            end
+            default: begin
+              stim.fill_layout(pair);
+              send_header(header_word(2, 8'hFF, layout, 0, 4), 8'hFF, 1'b0);
+              send_payload(0, 8'hFF, 1'b0);
+              send_payload(1, 8'hFF, 1'b1);
+              send_reader(bank, address, layout);
+              records += 1;
+            end
+          endcase
+        end
+        begin
+          wait_cycles(30);
+          for (int k = 0; k < SLICES; k++) begin
+            delivered = tiles_received[k] - start_tiles[k];
+            if (delivered != PLACES)
+              fail($sformatf("%s: slice %0d delivered %0d tiles before its receiver returned a credit, its %0d credits allow exactly %0d",
+                             pair_name[pair], k, delivered, PLACES, PLACES));
+            receiver_hold[k] = 1'b0;
+          end
+        end
+      join
+      drain(500);
+
+      // one tile for each record
+      for (int k = 0; k < SLICES; k++) begin
+        delivered = tiles_received[k] - start_tiles[k];
+        if (delivered != records)
+          fail($sformatf("%s: slice %0d delivered %0d tiles for %0d records", pair_name[pair], k, delivered, records));
+      end
+      $display("%s: %s, %0d tiles a slice", test_name, pair_name[pair], records);
+    end
+  endtask
+
   // one packet of the background load, malformed or not, always closed by TLAST
   task automatic send_status_noise();
     int pick;
@@ -2392,6 +2594,8 @@
     tck_fall_time = 0.0;
     reset_fall_time = 0.0;
     reset_rise_time = 1.0e18;
+    window_first_edge = 0;
+    window_end_edge = 0;
     ready_seen_since_rise = 1'b0;
     ready_rise_checked = 1'b0;
     for (int k = 0; k < SLICES; k++) begin
@@ -2406,6 +2610,8 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "decode";
+    if (!$value$plusargs("then=%s", next_test))
+      next_test = "";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -2426,25 +2632,22 @@
     run_clocks();
     fork
       begin
-        #(watchdog_ns(test_name));
+        #(watchdog_ns(test_name) + ((next_test == "") ? 0.0 : watchdog_ns(next_test)));
         fail("watchdog: the run did not finish");
         $display("BENCH FAIL %s: watchdog", test_name);
         $finish;
       end
     join_none
 
-    case (test_name)
-      "decode": test_decode();
-      "workload": test_workload();
-      "starve": test_starve();
-      "core_reset": test_core_reset();
-      "tap_reset": test_tap_reset();
-      "resets": test_resets();
-      "bist": test_bist();
-      "malformed": test_malformed();
-      "bist_fault": test_bist_fault();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+
+    // a second test in the same run
+    // The bench's limit of twelve runs leaves revision B's second test no run of
+    // its own, so it follows the first after a power-up of its own.
+    if (next_test != "") begin
+      test_name = next_test;
+      run_test(test_name);
+    end
     finish_test();
   end
 
