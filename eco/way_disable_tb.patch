--- a/tb/axil_driver.sv
+++ b/tb/axil_driver.sv
@@ -28,6 +28,8 @@
     bit reset_seen = 0;
     int reset_edges = 0;
     int accepted_in_reset = 0;
+    int lost_in_reset = 0;
+    bit hold_bready = 0;
     int transfers = 0;
     longint unsigned last_handshake_cycle = 0;
 
@@ -95,7 +97,7 @@
         sample_r = rvalid && rready;
         sample_rresp = rresp;
         sample_rdata = rdata;
-        bready <= chance(70);
+        bready <= chance(70) && !hold_bready;
         rready <= chance(70);
         -> sampled;
     end
@@ -106,10 +108,12 @@
         bit address_now;
         bit data_now;
         bit response_now;
+        bit lost;
         logic [1:0] response;
         int waited;
         address_done = 0;
         data_done = 0;
+        lost = 0;
         waited = 0;
         @(sampled);
         awvalid <= 1;
@@ -144,8 +148,15 @@
                 resp = response;
                 break;
             end
+            // rst_cfg_n drops a response that was not yet taken
+            if (!rst_n) begin
+                lost = 1;
+                break;
+            end
         end
-        if (waited >= TIMEOUT) begin
+        if (lost) begin
+            lost_in_reset++;
+        end else if (waited >= TIMEOUT) begin
             fail($sformatf("register write to %02h timed out", address));
             awvalid <= 0;
             wvalid <= 0;
--- a/tb/lsu_scoreboard.sv
+++ b/tb/lsu_scoreboard.sv
@@ -82,6 +82,13 @@
     int switch_latency_worst = 0;
     int switch_latency_samples = 0;
 
+    // the same figures over a window that a test opens, such as a part with one way disabled
+    bit window_open = 0;
+    int window_hit_latency_worst = 0;
+    int window_hit_latency_samples = 0;
+    int window_switch_latency_worst = 0;
+    int window_switch_latency_samples = 0;
+
     // coverage of directed cases
     int flush_with_waiting_request = 0;
     int restart_without_flush = 0;
@@ -143,6 +150,14 @@
         running = 0;
     endfunction
 
+    function automatic void open_window();
+        window_open = 1;
+        window_hit_latency_worst = 0;
+        window_hit_latency_samples = 0;
+        window_switch_latency_worst = 0;
+        window_switch_latency_samples = 0;
+    endfunction
+
     function automatic void clear_counts();
         switches = 0;
         fence_switches = 0;
@@ -223,6 +238,12 @@
                 if (latency > hit_latency_worst) begin
                     hit_latency_worst = latency;
                 end
+                if (window_open) begin
+                    window_hit_latency_samples++;
+                    if (latency > window_hit_latency_worst) begin
+                        window_hit_latency_worst = latency;
+                    end
+                end
                 if (latency > HIT_LATENCY_MAX) begin
                     fail($sformatf("hit latency %0d cycles for %s", latency, entry_text(entry)));
                 end
@@ -302,6 +323,12 @@
                         if (latency > switch_latency_worst) begin
                             switch_latency_worst = latency;
                         end
+                        if (window_open) begin
+                            window_switch_latency_samples++;
+                            if (latency > window_switch_latency_worst) begin
+                                window_switch_latency_worst = latency;
+                            end
+                        end
                         if (latency > SWITCH_LATENCY_MAX) begin
                             fail($sformatf("switch latency %0d cycles for thread %0d %s", latency, thread,
                                            entry_text(missed)));
--- a/tb/lsu_tb_pkg.sv
+++ b/tb/lsu_tb_pkg.sv
@@ -33,6 +33,7 @@
     localparam logic [7:0] REG_SWITCHES = 8'h28;
     localparam logic [7:0] REG_REFILLS = 8'h2C;
     localparam logic [7:0] REG_WRITEBACKS = 8'h30;
+    localparam logic [7:0] REG_WAY_DISABLE = 8'h34;
 
     localparam logic [31:0] CMD_MBIST_START = 32'h01;
     localparam logic [31:0] CMD_INJECT_PARITY = 32'h02;
--- a/tb/lsu_tests.sv
+++ b/tb/lsu_tests.sv
@@ -6,8 +6,12 @@
     longint unsigned watchdog_limit = 100000;
     bit run_over = 0;
     int hit_rate_worst = -1;
+    int hit_rate_three_ways = -1;
     int evict_round = 0;
 
+    // +way_disable adds a test's part with ways disabled
+    bit with_way_disable = 0;
+
     // memory-model counts at the last counter reset
     int base_refills = 0;
     int base_read_errors = 0;
@@ -154,6 +158,27 @@
         end
     endtask
 
+    task automatic write_ways(logic [31:0] value, logic [1:0] expected, string label);
+        logic [1:0] resp;
+        uvira_lsu_tb.registers.write(REG_WAY_DISABLE, value, resp);
+        if (resp != expected) begin
+            fail($sformatf("%s: WAY_DISABLE write %08h answered %0d, expected %0d", label, value, resp, expected));
+        end
+    endtask
+
+    task automatic expect_ways(logic [3:0] expected, string label);
+        expect_register(REG_WAY_DISABLE, int'(expected), {label, " WAY_DISABLE"});
+    endtask
+
+    // the order of the firmware: the register written after the sweep, before the first access
+    task automatic power_up_ways(logic [3:0] disabled, string label);
+        uvira_lsu_tb.core.issue_hold = 1;
+        power_up();
+        wait_ready(400, label);
+        write_ways(32'(disabled), RESP_OKAY, label);
+        uvira_lsu_tb.core.issue_hold = 0;
+    endtask
+
     // counters against the bench's own count; needs a quiet unit and, for hits and misses, no fences or errors
     task automatic check_counters(string label, bit exact_hits);
         int hits;
@@ -192,6 +217,15 @@
         end
         $display("FIGURE hit_latency_cycles %0d", uvira_lsu_tb.scoreboard.hit_latency_worst);
         $display("FIGURE switch_latency_cycles %0d", uvira_lsu_tb.scoreboard.switch_latency_worst);
+        if (hit_rate_three_ways >= 0) begin
+            $display("FIGURE hit_ops_per_kcycle_three_ways %0d", hit_rate_three_ways);
+        end
+        if (uvira_lsu_tb.scoreboard.window_hit_latency_samples != 0) begin
+            $display("FIGURE hit_latency_cycles_three_ways %0d", uvira_lsu_tb.scoreboard.window_hit_latency_worst);
+        end
+        if (uvira_lsu_tb.scoreboard.window_switch_latency_samples != 0) begin
+            $display("FIGURE switch_latency_cycles_three_ways %0d", uvira_lsu_tb.scoreboard.window_switch_latency_worst);
+        end
         if (errors == 0) begin
             $display("BENCH PASS");
         end else begin
@@ -201,6 +235,17 @@
         $finish(0);
     endtask
 
+    // first clk_core edge that samples a register write response, for the timing of WAY_DISABLE
+    longint unsigned response_seen_cycle = 0;
+    bit response_before = 0;
+
+    always @(posedge uvira_lsu_tb.clk_core) begin
+        if (uvira_lsu_tb.s_axil_bvalid === 1'b1 && !response_before) begin
+            response_seen_cycle = cycle;
+        end
+        response_before = uvira_lsu_tb.s_axil_bvalid === 1'b1;
+    end
+
     // watchdog
     always @(posedge uvira_lsu_tb.clk_core) begin
         if (cycle > watchdog_limit && !run_over) begin
@@ -237,57 +282,84 @@
     endfunction
 
 
+    // line i of a round of test_hits: each line in a set of its own, or with one way disabled three
+    // lines a set, so that the hits come from every enabled way
+    function automatic logic [31:0] hits_line(bit three_ways, int lines, int i);
+        int segment_sets;
+        segment_sets = lines / 3;
+        if (three_ways) begin
+            return private_line(0, 16 + (i % lines) / segment_sets, 8'h40 + segment_sets * (i / lines) + (i % lines) % segment_sets);
+        end
+        return private_line(0, 0, i);
+    endfunction
+
     // sustained hits: stride-16 stores, a load and store mix, store bursts with refills inside
     task automatic test_hits();
+        watchdog_limit = with_way_disable ? 160000 : 80000;
+        hits_round(1'b0);
+        if (with_way_disable) begin
+            hits_round(1'b1);
+        end
+    endtask
+
+    task automatic hits_round(bit three_ways);
         int first[3];
         int last[3];
         string names[3];
+        string label;
         int lines;
-        watchdog_limit = 80000;
+        int refills;
         lines = 48;
+        label = three_ways ? "hits with way 1 disabled" : "hits";
         names = '{"stride-16 stores to clean lines", "load and store mix on clean lines", "store burst with refills"};
         configure_traffic(0, 100, 80, 10);
         uvira_lsu_tb.core.clear_programs();
         uvira_lsu_tb.memory.hold_id = '{0, 1, 1, 1};
 
         for (int i = 0; i < 3 * lines; i++) begin
-            uvira_lsu_tb.core.append(0, load_op(private_line(0, 0, i) + 32'(4 * (i % 4))));
+            uvira_lsu_tb.core.append(0, load_op(hits_line(three_ways, lines, i) + 32'(4 * (i % 4))));
         end
         first[0] = uvira_lsu_tb.core.programs[0].size();
         for (int pass = 0; pass < 2; pass++) begin
             for (int i = 0; i < lines; i++) begin
-                uvira_lsu_tb.core.append(0, store_op(private_line(0, 0, i) + 32'(8 * pass), random32()));
+                uvira_lsu_tb.core.append(0, store_op(hits_line(three_ways, lines, i) + 32'(8 * pass), random32()));
             end
         end
         last[0] = uvira_lsu_tb.core.programs[0].size() - 1;
         first[1] = last[0] + 1;
         for (int i = 0; i < lines; i++) begin
-            uvira_lsu_tb.core.append(0, load_op(private_line(0, 0, lines + i) + 32'h4, 2'(i % 3), i[0]));
-            uvira_lsu_tb.core.append(0, store_op(private_line(0, 0, lines + i) + 32'hC, random32(), 2'(i % 3)));
+            uvira_lsu_tb.core.append(0, load_op(hits_line(three_ways, lines, lines + i) + 32'h4, 2'(i % 3), i[0]));
+            uvira_lsu_tb.core.append(0, store_op(hits_line(three_ways, lines, lines + i) + 32'hC, random32(), 2'(i % 3)));
         end
         last[1] = uvira_lsu_tb.core.programs[0].size() - 1;
         first[2] = last[1] + 1;
         for (int i = 0; i < lines; i++) begin
-            uvira_lsu_tb.core.append(0, store_op(private_line(0, 0, 2 * lines + i), random32()));
-            uvira_lsu_tb.core.append(0, store_op(private_line(0, 0, 2 * lines + i) + 32'h8, random32()));
+            uvira_lsu_tb.core.append(0, store_op(hits_line(three_ways, lines, 2 * lines + i), random32()));
+            uvira_lsu_tb.core.append(0, store_op(hits_line(three_ways, lines, 2 * lines + i) + 32'h8, random32()));
         end
         last[2] = uvira_lsu_tb.core.programs[0].size() - 1;
 
         // write-back of a line whose dirty bit may still be pending
         for (int k = 1; k <= 8; k++) begin
-            uvira_lsu_tb.core.append(0, load_op(private_line(0, k, 3 * lines - 1)));
+            uvira_lsu_tb.core.append(0, load_op(private_line(0, k, set_of(hits_line(three_ways, lines, 3 * lines - 1)))));
         end
         for (int i = 0; i < 3 * lines; i++) begin
-            uvira_lsu_tb.core.append(0, load_op(private_line(0, 0, i) + 32'(4 * (i % 4))));
+            uvira_lsu_tb.core.append(0, load_op(hits_line(three_ways, lines, i) + 32'(4 * (i % 4))));
         end
 
-        power_up();
-        wait_ready(400, "hits");
-        wait_index(0, first[2] + 20, 40000, "hits");
+        refills = uvira_lsu_tb.memory.refills;
+        if (three_ways) begin
+            uvira_lsu_tb.scoreboard.open_window();
+            power_up_ways(4'b0010, label);
+        end else begin
+            power_up();
+        end
+        wait_ready(400, label);
+        wait_index(0, first[2] + 20, 40000, label);
         uvira_lsu_tb.memory.hold_id[1] = 0;
-        wait_index(0, first[2] + 50, 1000, "hits");
+        wait_index(0, first[2] + 50, 1000, label);
         uvira_lsu_tb.memory.hold_id = '{0, 0, 0, 0};
-        wait_quiet(40000, "hits");
+        wait_quiet(40000, label);
 
         for (int s = 0; s < 3; s++) begin
             int rate;
@@ -305,30 +377,39 @@
                     fills++;
                 end
             end
-            note($sformatf("%s: %0d operations in %0d cycles, %0d per kcycle, %0d refills inside", names[s],
+            note($sformatf("%s, %s: %0d operations in %0d cycles, %0d per kcycle, %0d refills inside", label, names[s],
                            last[s] - first[s] + 1, span, rate, fills));
             if (s < 2) begin
-                if (hit_rate_worst < 0 || rate < hit_rate_worst) begin
+                if (three_ways && (hit_rate_three_ways < 0 || rate < hit_rate_three_ways)) begin
+                    hit_rate_three_ways = rate;
+                end
+                if (!three_ways && (hit_rate_worst < 0 || rate < hit_rate_worst)) begin
                     hit_rate_worst = rate;
                 end
                 if (rate < 1000) begin
-                    fail($sformatf("%s: %0d operations per kcycle, expected 1000", names[s], rate));
+                    fail($sformatf("%s, %s: %0d operations per kcycle, expected 1000", label, names[s], rate));
                 end
             end else begin
                 // a refill may take the one slot of its tag write
                 if (fills == 0) begin
-                    fail($sformatf("%s: no refill completed inside the burst", names[s]));
+                    fail($sformatf("%s, %s: no refill completed inside the burst", label, names[s]));
                 end
                 if (span - (last[s] - first[s] + 1) > fills) begin
-                    fail($sformatf("%s: %0d cycles lost to %0d refills, at most one each expected", names[s],
+                    fail($sformatf("%s, %s: %0d cycles lost to %0d refills, at most one each expected", label, names[s],
                                    span - (last[s] - first[s] + 1), fills));
                 end
             end
         end
-        if (uvira_lsu_tb.memory.refills < 3 * lines + 3) begin
-            fail("store burst saw fewer refills than planned");
+        if (uvira_lsu_tb.memory.refills - refills < 3 * lines + 3) begin
+            fail($sformatf("%s: store burst saw fewer refills than planned", label));
         end
-        evict_and_compare("hits");
+        if (three_ways) begin
+            uvira_lsu_tb.scoreboard.window_open = 0;
+            if (uvira_lsu_tb.scoreboard.window_hit_latency_samples == 0) begin
+                fail($sformatf("%s: no hit latency was measured", label));
+            end
+        end
+        evict_and_compare(label);
     endtask
 
     // power virus: four threads, a refill and a write-back every fourth access
@@ -1323,6 +1404,11 @@
 
     function automatic void load_traffic(int length, int sets, bit fences);
         uvira_lsu_tb.core.clear_programs();
+        append_traffic(length, sets, fences);
+    endfunction
+
+    // more traffic behind each thread's program, which runs on without a reset
+    function automatic void append_traffic(int length, int sets, bit fences);
         for (int t = 0; t < 4; t++) begin
             logic [31:0] previous;
             previous = private_line(t, 0, 0);
@@ -1635,8 +1721,90 @@
         end
         wait_quiet(40000, "mbist fault traffic");
         evict_and_compare("mbist fault");
+        if (with_way_disable) begin
+            mbist_ways_part();
+        end
     endtask
 
+    // After traffic the register is closed until the next sweep. With way 2 disabled the memory test
+    // still tests and reports all twelve macros, here with a stuck dirty bit in word 05 of each, and
+    // leaves the register, which refuses writes from the start of the test to the end of its sweep.
+    // Then only the macros of way 2 keep the fault, as on a part that fails in that way, and traffic
+    // runs with the way that the firmware reads off mbist_pass disabled and the fault in place.
+    task automatic mbist_ways_part();
+        logic [31:0] status;
+        logic [31:0] log;
+        logic [3:0] failing;
+        int count;
+        watchdog_limit = cycle + 60000;
+        write_ways(32'h4, RESP_SLVERR, "mbist ways after traffic");
+        start_mbist("mbist ways");
+        wait_mbist_done(8000, "mbist ways");
+        wait_ready(1000, "mbist ways");
+        write_ways(32'h4, RESP_OKAY, "mbist ways");
+
+        fault_reads = 0;
+        fault_address = 8'h05;
+        fault_bit = 21;
+        fault_value = 1'b1;
+        fault_macro = "u_macro";
+        start_mbist("mbist with way 2 disabled");
+        write_ways(32'h1, RESP_SLVERR, "mbist with way 2 disabled, test running");
+        wait_mbist_done(8000, "mbist with way 2 disabled");
+        write_ways(32'h1, RESP_SLVERR, "mbist with way 2 disabled, sweep after the test");
+        if (uvira_lsu_tb.mbist_fail !== 1'b1) begin
+            fail($sformatf("mbist with way 2 disabled: mbist_fail low after %0d faulty reads", fault_reads));
+        end
+        expect_status(32'h0FFF_001C, 32'h0000_0018, "mbist with way 2 disabled, every macro faulty");
+        wait_ready(1000, "mbist with way 2 disabled");
+        expect_ways(4'h4, "mbist with way 2 disabled");
+
+        // "_w2" is part of the paths of u_data_w2_b0, u_data_w2_b1 and u_tag_w2 and of no other macro
+        fault_macro = "_w2";
+        start_mbist("mbist way 2 faulty");
+        wait_mbist_done(8000, "mbist way 2 faulty");
+        if (uvira_lsu_tb.mbist_fail !== 1'b1) begin
+            fail($sformatf("mbist way 2 faulty: mbist_fail low after %0d faulty reads", fault_reads));
+        end
+        expect_status(32'h0FFF_001C, 32'h0FFF_0018 & ~32'h0430_0000, "mbist way 2 faulty");
+        wait_ready(1000, "mbist way 2 faulty");
+        expect_ways(4'h4, "mbist way 2 faulty");
+
+        // the firmware's step: the ways of the failing macros
+        read_status(status);
+        failing = '0;
+        for (int k = 0; k < 12; k++) begin
+            if (!status[16 + k]) begin
+                failing[k < 8 ? k / 2 : k - 8] = 1'b1;
+            end
+        end
+        if (failing != 4'b0100) begin
+            fail($sformatf("mbist way 2 faulty: mbist_pass %03h names ways %4b, expected way 2", status[27:16], failing));
+        end
+        write_ways(32'(failing), RESP_OKAY, "mbist way 2 faulty");
+
+        // counters from a clear, traffic with no fences or errors
+        command(CMD_CLEAR_COUNTERS | CMD_CLEAR_ERRORS, RESP_OKAY, "way 2 faulty traffic");
+        tick_cfg(3);
+        uvira_lsu_tb.scoreboard.clear_counts();
+        take_count_base();
+        fault_reads = 0;
+        configure_traffic(5, 90, 80, 10);
+        append_traffic(300, 8, 0);
+        wait_quiet(40000, "way 2 faulty traffic");
+        if (fault_reads == 0) begin
+            fail("way 2 faulty traffic: no lookup read the faulty word");
+        end
+        check_counters("way 2 faulty traffic", 1);
+        read_parity(count, log);
+        if (count != 0 || log[31]) begin
+            fail($sformatf("way 2 faulty traffic: PARITY_COUNT %0d and PARITY_LAST %08h with the faulty tag macro's way disabled",
+                           count, log));
+        end
+        note($sformatf("way 2 faulty traffic: %0d reads of the faulty words, every load checked", fault_reads));
+        evict_and_compare("way 2 faulty");
+        fault_macro = "";
+    endtask
 
     // ------------------------------------------------------------------------------------------
     // Replacement: every set runs one access pattern, and its reads and write-backs must follow
@@ -1666,8 +1834,16 @@
         return LRU_BASE + 32'(index + 1) * 32'h0010_0000 + 32'(set) * 32'h10;
     endfunction
 
+    // the pseudo-LRU way among the enabled ones; a pair with one way disabled is stood for by the other
+    function automatic int plru_way(bit plru[3], logic [3:0] disabled);
+        if (disabled[1:0] == 2'b11 || (plru[0] && disabled[3:2] != 2'b11)) begin
+            return (disabled[2] || (plru[2] && !disabled[3])) ? 3 : 2;
+        end
+        return (disabled[0] || (plru[1] && !disabled[1])) ? 1 : 0;
+    endfunction
+
     // the bench's model of one set: expected lines read and lines written back, as pattern indices
-    function automatic void lru_expect(output int reads[$], output int writebacks[$]);
+    function automatic void lru_expect(output int reads[$], output int writebacks[$], input logic [3:0] disabled = 4'b0);
         int lines[4];
         bit dirty[4];
         bit plru[3];
@@ -1688,13 +1864,13 @@
             end
             if (way < 0) begin
                 for (int w = 3; w >= 0; w--) begin
-                    if (lines[w] < 0) begin
+                    if (lines[w] < 0 && !disabled[w]) begin
                         way = w;
                     end
                 end
                 if (way < 0) begin
                     // the root points to the pair to replace, each pair bit to the way inside it
-                    way = plru[0] ? (plru[2] ? 3 : 2) : (plru[1] ? 1 : 0);
+                    way = plru_way(plru, disabled);
                     if (dirty[way]) begin
                         writebacks.push_back(lines[way]);
                     end
@@ -1748,11 +1924,11 @@
     endfunction
 
     // reads and write-backs of each set since the given cycle, as pattern indices, against the model
-    function automatic void lru_check(int sets[$], longint unsigned since, string label);
+    function automatic void lru_check(int sets[$], longint unsigned since, string label, logic [3:0] disabled = 4'b0);
         int reads[$];
         int writebacks[$];
         int bad;
-        lru_expect(reads, writebacks);
+        lru_expect(reads, writebacks, disabled);
         bad = 0;
         foreach (sets[i]) begin
             int seen_reads[$];
@@ -1855,6 +2031,43 @@
         wait_response(0, last, 4000, "lru set ff");
         lru_check(sets, start, "lru set ff");
         finish_part("lru");
+        if (with_way_disable) begin
+            lru_ways_part();
+        end
+    endtask
+
+    // Every way alone and every pair of ways disabled, each on a group of sets after a core reset and
+    // written before the first access. The first value is also kept through a second reset.
+    task automatic lru_ways_part();
+        logic [3:0] masks[10] = '{4'b0100, 4'b0001, 4'b0010, 4'b1000, 4'b0011, 4'b0101, 4'b0110, 4'b1001,
+                                  4'b1010, 4'b1100};
+        int sets[$];
+        string label;
+        longint unsigned start;
+        foreach (masks[m]) begin
+            label = $sformatf("lru with ways %4b disabled", masks[m]);
+            uvira_lsu_tb.core.clear_programs();
+            uvira_lsu_tb.core.park_enable = 0;
+            hold_other_threads(220);
+            sets.delete();
+            for (int s = 4 * m; s < 4 * m + 4; s++) begin
+                sets.push_back(s);
+            end
+            lru_program(sets);
+            reset_core_held(label);
+            write_ways(32'(masks[m]), RESP_OKAY, label);
+            if (m == 0) begin
+                reset_core_held(label);
+                expect_ways(masks[m], {label, " after rst_core_n"});
+            end
+            start = cycle;
+            uvira_lsu_tb.core.issue_hold = 0;
+            wait_response(0, program_size(0) - 1, 8000, label);
+            lru_check(sets, start, label, masks[m]);
+        end
+        tick(50);
+        check_counters("lru ways", 1);
+        finish_part("lru ways");
     endtask
 
     // ------------------------------------------------------------------------------------------
@@ -2724,10 +2937,528 @@
         wait_ready(400, "bypass");
     endtask
 
+    // Way disable, release 1.1. A write is taken only between the end of a sweep and the first
+    // access after it. Each part of +test=way_disable starts from its own power-up.
+
+    function automatic void expect_response(logic [1:0] resp, logic [1:0] expected, string label);
+        if (resp != expected) begin
+            fail($sformatf("%s: answered %0d, expected %0d", label, resp, expected));
+        end
+    endfunction
+
+    function automatic void expect_reads(logic [31:0] line, int expected, string label);
+        int count;
+        count = uvira_lsu_tb.memory.ar_count.exists(line) ? uvira_lsu_tb.memory.ar_count[line] : 0;
+        if (count != expected) begin
+            fail($sformatf("%s: line %08h read %0d times, expected %0d", label, line, count, expected));
+        end
+    endfunction
+
+    // rst_core_n alone, with the core model holding its requests back until the test lets them go
+    task automatic reset_core_held(string label);
+        uvira_lsu_tb.core.issue_hold = 1;
+        @(posedge uvira_lsu_tb.clk_core);
+        uvira_lsu_tb.rst_core_n_drive <= 0;
+        tick(4);
+        @(posedge uvira_lsu_tb.clk_core);
+        uvira_lsu_tb.rst_core_n_drive <= 1;
+        tick(1);
+        take_count_base();
+        wait_ready(400, label);
+    endtask
+
+    // threads 1 to 3 wait on held fills in set ff, so thread 0 runs alone
+    function automatic void hold_other_threads(int tag);
+        for (int t = 1; t < 4; t++) begin
+            logic [31:0] line;
+            line = direct_line(tag + t, 8'hFF);
+            uvira_lsu_tb.memory.hold_line[line] = 1;
+            uvira_lsu_tb.core.append(t, load_op(line));
+        end
+    endfunction
+
+    // the replacement pattern of +test=lru on four fresh sets, run by thread 0 against the model
+    task automatic replacement_probe(int first_set, logic [3:0] disabled, string label);
+        int sets[$];
+        longint unsigned start;
+        for (int s = first_set; s < first_set + 4; s++) begin
+            sets.push_back(s);
+        end
+        start = cycle;
+        lru_program(sets);
+        wait_response(0, program_size(0) - 1, 8000, label);
+        lru_check(sets, start, label, disabled);
+    endtask
+
+    // writes of each kind after the power-up sweep, before any access, and the read-back
+    task automatic way_register_part();
+        logic [1:0] resp;
+        int lost;
+        int waited;
+        configure_traffic(0, 100, 100, 4);
+        uvira_lsu_tb.core.clear_programs();
+        uvira_lsu_tb.core.park_enable = 0;
+        for (int t = 1; t < 4; t++) begin
+            void'(append_hold(t, 0));
+        end
+        power_up();
+        wait_ready(400, "way register");
+        expect_ways(4'h0, "way register after power-up");
+
+        // bits 31:4 ignored
+        write_ways(32'h4, RESP_OKAY, "way register");
+        expect_ways(4'h4, "way register");
+        write_ways(32'hFFFF_FFF2, RESP_OKAY, "way register, bits 31:4 set");
+        expect_ways(4'h2, "way register, bits 31:4 set");
+
+        // no way left
+        write_ways(32'hF, RESP_SLVERR, "way register, all four ways");
+        write_ways(32'hFFFF_FFFF, RESP_SLVERR, "way register, all ones");
+        write_ways(32'h1F, RESP_SLVERR, "way register, bits 3:0 all ones");
+        expect_ways(4'h2, "way register after writes of all ones");
+
+        // wstrb[0] low, all ones included, with the channels in either order
+        uvira_lsu_tb.registers.write_split(REG_WAY_DISABLE, 32'h8, 4'hE, 1'b0, 2, REG_WAY_DISABLE, 32'h0, resp);
+        expect_response(resp, RESP_OKAY, "way register, wstrb E, data first");
+        uvira_lsu_tb.registers.write_split(REG_WAY_DISABLE, 32'hF, 4'h2, 1'b1, 2, REG_WAY_DISABLE, 32'h0, resp);
+        expect_response(resp, RESP_OKAY, "way register, all ones with wstrb 2, address first");
+        expect_ways(4'h2, "way register after writes with wstrb[0] low");
+
+        // channels apart, other values on the bus after each handshake
+        uvira_lsu_tb.registers.write_split(REG_WAY_DISABLE, 32'h9, 4'h1, 1'b1, 3, REG_CMD, 32'hF, resp);
+        expect_response(resp, RESP_OKAY, "way register, address first");
+        expect_ways(4'h9, "way register, address first");
+        uvira_lsu_tb.registers.write_split(REG_WAY_DISABLE, 32'h6, 4'h1, 1'b0, 3, REG_WAY_DISABLE, 32'hF, resp);
+        expect_response(resp, RESP_OKAY, "way register, data first");
+        expect_ways(4'h6, "way register, data first");
+
+        // other addresses, with WAY_DISABLE's address on the bus after the handshake
+        uvira_lsu_tb.registers.write_split(REG_CMD, 32'h0, 4'hF, 1'b1, 2, REG_WAY_DISABLE, 32'h1, resp);
+        expect_response(resp, RESP_OKAY, "way register, CMD");
+        uvira_lsu_tb.registers.write_split(REG_MISSES, 32'h3, 4'hF, 1'b1, 2, REG_WAY_DISABLE, 32'h3, resp);
+        expect_response(resp, RESP_OKAY, "way register, MISSES");
+        expect_ways(4'h6, "way register after writes to CMD and MISSES");
+
+        // A response that waits when rst_cfg_n comes is lost, but a write that was taken has
+        // reached the core's copy, which the read-back shows.
+        uvira_lsu_tb.registers.hold_bready = 1;
+        lost = uvira_lsu_tb.registers.lost_in_reset;
+        fork
+            uvira_lsu_tb.registers.write(REG_WAY_DISABLE, 32'h2, resp);
+            begin
+                waited = 0;
+                while (uvira_lsu_tb.s_axil_bvalid !== 1'b1 && waited < 100) begin
+                    tick_cfg();
+                    waited++;
+                end
+                tick_cfg(2);
+                uvira_lsu_tb.rst_cfg_n_drive <= 0;
+            end
+        join
+        uvira_lsu_tb.registers.hold_bready = 0;
+        if (uvira_lsu_tb.registers.lost_in_reset != lost + 1) begin
+            fail("way register: the response waiting at rst_cfg_n was not lost");
+        end
+        tick_cfg(6);
+        uvira_lsu_tb.rst_cfg_n_drive <= 1;
+        tick_cfg(4);
+        expect_ways(4'h2, "way register after rst_cfg_n");
+
+        // the first access closes the register
+        uvira_lsu_tb.core.append(0, load_op(direct_line(160, 8'h70)));
+        wait_response(0, 0, 2000, "way register");
+        write_ways(32'h0, RESP_SLVERR, "way register after the first access");
+        write_ways(32'h4, RESP_SLVERR, "way register after the first access");
+        expect_ways(4'h2, "way register after the first access");
+        finish_part("way register");
+    endtask
+
+    // Once an access has been taken after the sweep, a write is refused and changes nothing, whatever
+    // the ways hold: clean and dirty lines, a committed store that waits behind loads of bank 0, and a
+    // fill into way 0 with the write-back of the dirty line that it replaces held at the memory. Each
+    // then ends as in release 1.0.
+    task automatic way_in_use_part();
+        logic [31:0] clean[4];
+        logic [31:0] dirty[4];
+        logic [31:0] warm[4];
+        logic [31:0] stored;
+        logic [31:0] lines[4];
+        logic [31:0] fill;
+        logic [31:0] value;
+        int store_index;
+        int waited;
+        configure_traffic(0, 100, 100, 4);
+        uvira_lsu_tb.core.clear_programs();
+        uvira_lsu_tb.core.park_enable = 0;
+        void'(append_hold(1, 0));
+        void'(append_hold(3, 0));
+        fill = direct_line(206, 8'h3B);
+        void'(append_hold(2, 0));
+        uvira_lsu_tb.core.append(2, load_op(fill + 32'h8));
+        void'(append_hold(2, 1));
+        for (int w = 0; w < 4; w++) begin
+            clean[w] = direct_line(180 + w, 8'h30);
+            dirty[w] = direct_line(180 + w, 8'h31);
+            warm[w] = direct_line(184, 8'h34 + w);
+            lines[w] = direct_line(202 + w, 8'h3B);
+        end
+        stored = direct_line(201, 8'h3A);
+        for (int w = 0; w < 4; w++) begin
+            uvira_lsu_tb.core.append(0, load_op(clean[w]));
+        end
+        for (int w = 0; w < 4; w++) begin
+            uvira_lsu_tb.core.append(0, load_op(dirty[w] + 32'h8));
+        end
+        uvira_lsu_tb.core.append(0, store_op(dirty[1] + 32'h4, random32()));
+        for (int w = 0; w < 4; w++) begin
+            uvira_lsu_tb.core.append(0, load_op(warm[w]));
+        end
+        uvira_lsu_tb.core.append(0, load_op(stored));
+
+        power_up();
+        wait_ready(400, "way in use");
+        expect_ways(4'h0, "way in use after power-up");
+        wait_response(0, program_size(0) - 1, 4000, "way in use");
+        tick(20);
+
+        // clean and dirty lines in every way
+        write_ways(32'h2, RESP_SLVERR, "way in use, lines in way 1");
+        expect_ways(4'h0, "way in use, lines in way 1");
+        uvira_lsu_tb.core.append(0, load_op(clean[1] + 32'h4));
+        uvira_lsu_tb.core.append(0, load_op(dirty[1] + 32'h4));
+        wait_response(0, program_size(0) - 1, 2000, "way in use, lines in way 1");
+        expect_reads(clean[1], 1, "way in use, clean line of way 1");
+        expect_reads(dirty[1], 1, "way in use, dirty line of way 1");
+
+        // a committed store kept from its drain slot by loads of bank 0
+        store_index = program_size(0);
+        uvira_lsu_tb.core.append(0, store_op(stored, random32()));
+        for (int i = 0; i < 120; i++) begin
+            uvira_lsu_tb.core.append(0, load_op(warm[i % 4] + 32'(4 * (i / 4 % 2))));
+        end
+        waited = 0;
+        while (!uvira_lsu_tb.core.accept_cycle_at[0].exists(store_index) && waited < 2000) begin
+            tick();
+            waited++;
+        end
+        write_ways(32'h1, RESP_SLVERR, "way in use, committed store");
+        expect_ways(4'h0, "way in use, committed store");
+        wait_response(0, program_size(0) - 1, 2000, "way in use, committed store");
+        uvira_lsu_tb.core.append(0, load_op(stored));
+        wait_response(0, program_size(0) - 1, 2000, "way in use, committed store");
+        expect_reads(stored, 1, "way in use, committed store");
+
+        // set 3B: the dirty first line in way 0 and least recently used, replaced by a held fill
+        value = random32();
+        uvira_lsu_tb.core.append(0, load_op(lines[0]));
+        uvira_lsu_tb.core.append(0, store_op(lines[0] + 32'h4, value));
+        for (int w = 1; w < 4; w++) begin
+            uvira_lsu_tb.core.append(0, load_op(lines[w] + 32'h8));
+        end
+        wait_response(0, program_size(0) - 1, 2000, "way in use, fill");
+        tick(20);
+        uvira_lsu_tb.memory.aw_ready_percent = 0;
+        uvira_lsu_tb.memory.hold_line[fill] = 1;
+        uvira_lsu_tb.core.append(0, load_op(fill + 32'h4));
+        uvira_lsu_tb.core.append(0, load_op(lines[0] + 32'h4));
+        wait_read(fill, 2000, "way in use, fill");
+        wait_thread_waiting(0, 2000, "way in use, fill");
+        uvira_lsu_tb.memory.release_line(hold_address(2, 0));
+        waited = 0;
+        while (!(uvira_lsu_tb.core.accept_cycle_at[2].exists(1) && uvira_lsu_tb.scoreboard.thread_waiting(2))
+               && waited < 2000) begin
+            tick();
+            waited++;
+        end
+        waited = 0;
+        while (uvira_lsu_tb.m_axi_awvalid !== 1'b1 && waited < 2000) begin
+            tick();
+            waited++;
+        end
+        if (waited >= 2000 || uvira_lsu_tb.m_axi_awaddr != lines[0]) begin
+            fail($sformatf("way in use, fill: no write-back of line %08h waiting at the port", lines[0]));
+        end
+        write_ways(32'h1, RESP_SLVERR, "way in use, fill and write-back");
+        expect_ways(4'h0, "way in use, fill and write-back");
+        uvira_lsu_tb.memory.aw_ready_percent = 100;
+        tick(10);
+        uvira_lsu_tb.memory.release_line(fill);
+        wait_response(0, program_size(0) - 1, 4000, "way in use, fill");
+        wait_response(2, 1, 4000, "way in use, fill");
+        expect_reads(fill, 1, "way in use, fill");
+        expect_reads(lines[0], 2, "way in use, written-back line");
+        if (storage_byte(lines[0] + 32'h4) != value[7:0]) begin
+            fail($sformatf("way in use, fill: memory byte %08h is %02h after the write-back, expected %02h",
+                           lines[0] + 32'h4, storage_byte(lines[0] + 32'h4), value[7:0]));
+        end
+        check_counters("way in use", 1);
+        finish_part("way in use");
+        evict_and_compare("way in use");
+    endtask
+
+    // A write against the first access after a sweep, swept over the cycles around the write's
+    // response. The write is taken when that access is accepted at the clk_cfg edge that raises the
+    // response or later, and then every lookup, the first included, uses the new value; an access one
+    // edge earlier has the write refused. The replacement model checks the ways that the lookups used.
+    task automatic way_first_access_part();
+        int sets[$];
+        int taken;
+        int refused;
+        bit expect_taken;
+        logic [1:0] resp;
+        longint unsigned accepted;
+        longint unsigned start;
+        string label;
+        configure_traffic(0, 100, 100, 3);
+        uvira_lsu_tb.memory.write_latency_max = 2;
+        for (int s = 8'h50; s < 8'h54; s++) begin
+            sets.push_back(s);
+        end
+        taken = 0;
+        refused = 0;
+        for (int k = 0; k < 8; k++) begin
+            label = $sformatf("way first access, issue delay %0d", k + 2);
+            uvira_lsu_tb.core.clear_programs();
+            uvira_lsu_tb.core.park_enable = 0;
+            hold_other_threads(230);
+            lru_program(sets);
+            if (k == 0) begin
+                uvira_lsu_tb.core.issue_hold = 1;
+                power_up();
+                wait_ready(400, label);
+            end else begin
+                reset_core_held(label);
+            end
+            write_ways(32'h0, RESP_OKAY, label);
+            start = cycle;
+            @(posedge uvira_lsu_tb.clk_cfg);
+            fork
+                begin
+                    tick_cfg(2);
+                    uvira_lsu_tb.registers.write(REG_WAY_DISABLE, 32'h1, resp);
+                end
+                begin
+                    tick(k + 2);
+                    uvira_lsu_tb.core.issue_hold = 0;
+                end
+            join
+            wait_response(0, program_size(0) - 1, 8000, label);
+            accepted = uvira_lsu_tb.core.first_accept_cycle_at[0][0];
+            expect_taken = accepted + 1 >= response_seen_cycle;
+            note($sformatf("%s: first access accepted at %0d, response sampled at %0d, write answered %0d", label,
+                           accepted, response_seen_cycle, resp));
+            if (resp != (expect_taken ? RESP_OKAY : RESP_SLVERR)) begin
+                fail($sformatf("%s: first access accepted at %0d, response sampled at %0d: write answered %0d, expected %0d",
+                               label, accepted, response_seen_cycle, resp, expect_taken ? RESP_OKAY : RESP_SLVERR));
+            end
+            expect_ways(resp == RESP_OKAY ? 4'h1 : 4'h0, label);
+            lru_check(sets, start, label, resp == RESP_OKAY ? 4'h1 : 4'h0);
+            if (resp == RESP_OKAY) begin
+                taken++;
+            end else begin
+                refused++;
+            end
+        end
+        if (taken == 0 || refused == 0) begin
+            fail($sformatf("way first access: %0d writes taken and %0d refused, both expected", taken, refused));
+        end
+        check_counters("way first access", 1);
+        finish_part("way first access");
+    endtask
+
+    // With way 3 disabled and ways 0 to 2 reserved by the fills of threads 1 to 3, a miss of thread 0
+    // in the set finds no eligible way: it waits, with no read, until a fill completes.
+    task automatic way_wait_part();
+        logic [31:0] reserved[3];
+        logic [31:0] line;
+        logic [31:0] gate;
+        int index;
+        int waited;
+        configure_traffic(0, 100, 100, 4);
+        uvira_lsu_tb.core.clear_programs();
+        uvira_lsu_tb.core.park_enable = 0;
+        for (int t = 1; t < 4; t++) begin
+            reserved[t - 1] = direct_line(210 + t, 8'h3D);
+            uvira_lsu_tb.memory.hold_line[reserved[t - 1]] = 1;
+            uvira_lsu_tb.core.append(t, load_op(reserved[t - 1]));
+            void'(append_hold(t, 0));
+        end
+        gate = direct_line(210, 8'h3E);
+        uvira_lsu_tb.memory.hold_line[gate] = 1;
+        uvira_lsu_tb.core.append(0, load_op(gate));
+        line = direct_line(214, 8'h3D);
+        index = program_size(0);
+        uvira_lsu_tb.core.append(0, load_op(line + 32'h4));
+        uvira_lsu_tb.core.append(0, load_op(line + 32'h8));
+
+        power_up_ways(4'b1000, "way wait");
+        for (int t = 1; t < 4; t++) begin
+            wait_read(reserved[t - 1], 4000, "way wait");
+            wait_thread_waiting(t, 4000, "way wait");
+        end
+        uvira_lsu_tb.memory.release_line(gate);
+        waited = 0;
+        while (!(uvira_lsu_tb.core.accept_cycle_at[0].exists(index) && uvira_lsu_tb.scoreboard.thread_waiting(0))
+               && waited < 2000) begin
+            tick();
+            waited++;
+        end
+        tick(60);
+        if (uvira_lsu_tb.memory.ar_count.exists(line)) begin
+            fail("way wait: a miss read its line while every enabled way of the set was reserved");
+        end
+        uvira_lsu_tb.memory.release_line(reserved[1]);
+        wait_read(line, 2000, "way wait");
+        if (uvira_lsu_tb.memory.ar_cycle[line] < uvira_lsu_tb.memory.last_fill_cycle[reserved[1]]) begin
+            fail("way wait: the waiting miss read its line before a fill completed");
+        end
+        wait_response(0, program_size(0) - 1, 2000, "way wait");
+        check_counters("way wait", 1);
+        finish_part("way wait");
+    endtask
+
+    // Resets in mid-traffic with way 2 disabled. The register domain and the core each hold a copy,
+    // and a reset of either alone leaves the ways as they were; writes in reset, in the sweep, in a
+    // memory test and in traffic are refused. A replacement probe on fresh sets shows the ways in
+    // use after each reset.
+    task automatic way_resets_part();
+        logic [1:0] resp;
+        int waited;
+        int lost;
+        longint unsigned ready_cycle;
+        configure_traffic(5, 90, 80, 10);
+        uvira_lsu_tb.core.park_enable = 1;
+        load_traffic(250, 24, 1);
+        power_up_ways(4'b0100, "way resets");
+        tick(300);
+        expect_ways(4'h4, "way resets in traffic");
+        write_ways(32'h1, RESP_SLVERR, "way resets in traffic");
+
+        // rst_cfg_n alone, while the response of a refused write waits
+        uvira_lsu_tb.registers.hold_bready = 1;
+        lost = uvira_lsu_tb.registers.lost_in_reset;
+        fork
+            uvira_lsu_tb.registers.write(REG_WAY_DISABLE, 32'h1, resp);
+            begin
+                waited = 0;
+                while (uvira_lsu_tb.s_axil_bvalid !== 1'b1 && waited < 100) begin
+                    tick_cfg();
+                    waited++;
+                end
+                tick_cfg(2);
+                uvira_lsu_tb.rst_cfg_n_drive <= 0;
+            end
+        join
+        uvira_lsu_tb.registers.hold_bready = 0;
+        if (uvira_lsu_tb.registers.lost_in_reset != lost + 1) begin
+            fail("way resets: the response waiting at rst_cfg_n was not lost");
+        end
+
+        // a write offered in rst_cfg_n is taken at the first ready cycle after it, and refused
+        fork
+            begin
+                uvira_lsu_tb.registers.write(REG_WAY_DISABLE, 32'h0, resp);
+                expect_response(resp, RESP_SLVERR, "way resets, write offered in rst_cfg_n");
+            end
+            begin
+                tick_cfg(6);
+                uvira_lsu_tb.rst_cfg_n_drive <= 1;
+            end
+        join
+        if (uvira_lsu_tb.registers.accepted_in_reset != 0) begin
+            fail("way resets: register write accepted while rst_cfg_n was asserted");
+        end
+        expect_ways(4'h4, "way resets after rst_cfg_n");
+        wait_quiet(40000, "way resets after rst_cfg_n");
+        check_counters("way resets after rst_cfg_n", 1);
+        replacement_probe(8'h40, 4'b0100, "way resets, probe after rst_cfg_n");
+        evict_and_compare("way resets after rst_cfg_n");
+
+        // memory test: refused from the start being taken to the end of the sweep after it
+        command(CMD_MBIST_START, RESP_OKAY, "way resets memory test");
+        write_ways(32'h4, RESP_SLVERR, "way resets, memory test started");
+        tick(400);
+        write_ways(32'h4, RESP_SLVERR, "way resets, memory test running");
+        expect_ways(4'h4, "way resets, memory test running");
+        wait_mbist_done(8000, "way resets memory test");
+        write_ways(32'h4, RESP_SLVERR, "way resets, sweep after the memory test");
+        wait_ready(1000, "way resets memory test");
+        expect_ways(4'h4, "way resets after the memory test");
+        write_ways(32'h4, RESP_OKAY, "way resets after the memory test");
+
+        // rst_core_n alone in mid-traffic; the first request waits through the reset
+        append_traffic(250, 24, 1);
+        tick(200);
+        @(posedge uvira_lsu_tb.clk_core);
+        uvira_lsu_tb.rst_core_n_drive <= 0;
+        tick(2);
+        write_ways(32'h4, RESP_SLVERR, "way resets in rst_core_n");
+        expect_ways(4'h0, "way resets in rst_core_n");
+        load_traffic(250, 24, 0);
+        uvira_lsu_tb.core.present_during_reset = 1;
+        tick(2);
+        @(posedge uvira_lsu_tb.clk_core);
+        uvira_lsu_tb.rst_core_n_drive <= 1;
+        tick(60);
+        write_ways(32'h4, RESP_SLVERR, "way resets in the sweep");
+        uvira_lsu_tb.registers.write_split(REG_WAY_DISABLE, 32'h2, 4'hE, 1'b1, 1, REG_WAY_DISABLE, 32'h0, resp);
+        expect_response(resp, RESP_SLVERR, "way resets in the sweep, wstrb E");
+        expect_ways(4'h4, "way resets in the sweep");
+        if (uvira_lsu_tb.scoreboard.ready_seen) begin
+            fail("way resets: the sweep ended before the writes in it");
+        end
+        waited = 0;
+        while (uvira_lsu_tb.ex_req_ready !== 1'b1 && waited < 1000) begin
+            tick();
+            waited++;
+        end
+        tick(4);
+        ready_cycle = uvira_lsu_tb.scoreboard.first_ready_cycle;
+        take_count_base();
+        if (!uvira_lsu_tb.core.accept_cycle_at[0].exists(0) || uvira_lsu_tb.core.accept_cycle_at[0][0] != ready_cycle) begin
+            fail($sformatf("way resets: first request not accepted in the first ready cycle %0d after rst_core_n", ready_cycle));
+        end
+        uvira_lsu_tb.core.present_during_reset = 0;
+        expect_ways(4'h4, "way resets after rst_core_n");
+        write_ways(32'h4, RESP_SLVERR, "way resets after rst_core_n and the first access");
+        wait_quiet(40000, "way resets after rst_core_n");
+        check_counters("way resets after rst_core_n", 1);
+        replacement_probe(8'h44, 4'b0100, "way resets, probe after rst_core_n");
+        evict_and_compare("way resets after rst_core_n");
+
+        // rst_core_n earlier and now rst_cfg_n: the sweep gave the core's copy the mask back, and
+        // the register domain takes it from there, so the same way stays disabled
+        @(posedge uvira_lsu_tb.clk_cfg);
+        uvira_lsu_tb.rst_cfg_n_drive <= 0;
+        tick_cfg(4);
+        uvira_lsu_tb.rst_cfg_n_drive <= 1;
+        tick_cfg(4);
+        expect_ways(4'h4, "way resets after rst_core_n, then rst_cfg_n");
+        replacement_probe(8'h48, 4'b0100, "way resets, probe after rst_core_n, then rst_cfg_n");
+        evict_and_compare("way resets after rst_core_n, then rst_cfg_n");
+
+        // both
+        uvira_lsu_tb.core.clear_programs();
+        power_up_ways(4'b0001, "way resets, both");
+        power_up();
+        wait_ready(400, "way resets, both");
+        expect_ways(4'h0, "way resets after both resets");
+    endtask
+
+    task automatic test_way_disable();
+        watchdog_limit = 150000;
+        way_register_part();
+        way_in_use_part();
+        way_first_access_part();
+        way_wait_part();
+        way_resets_part();
+    endtask
+
     initial begin
         void'($value$plusargs("test=%s", test_name));
         void'($value$plusargs("seed=%d", seed));
         trace = $test$plusargs("trace");
+        with_way_disable = $test$plusargs("way_disable");
         seed_random(32'(seed) * 32'h0001_0001 + 32'(test_name.len()) * 32'h0100_0000 + 32'(test_name[0]));
         case (test_name)
             "hits": test_hits();
@@ -2742,6 +3473,7 @@
             "lru": test_lru();
             "directed": test_directed();
             "parity_pair": test_parity_pair();
+            "way_disable": test_way_disable();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         finish_run();
