Directed cases for release 1.1: eviction and pulled beats that wait in the skid
register while the cache frees and allocates their WBB entry or staging slot.

Tests: skid_race (main case), skid_pulled, skid_clean, skid_reset, skid_direct.
Every run also tracks the skid register from cdat_ready and reports a WBB free
taken while an eviction beat of its entry pins it. With +eco_rule=1 that report
fails the run.

diff -ruN a/tb/otoro_srg_tb.sv b/tb/otoro_srg_tb.sv
--- a/tb/otoro_srg_tb.sv
+++ b/tb/otoro_srg_tb.sv
@@ -425,6 +425,7 @@
   int             dat_ready_percent = 100;
   int             pull_ready_percent = 100;
   int             cache_valid_percent = 100;
+  int             link_ready_in_reset = 0;  // reset cycles with d2h_dat_ready kept high
   longint         snoop_handshake_count = 0;
 
   // CACHE MODEL STATE
@@ -1097,6 +1098,104 @@
     endcase
   endfunction
 
+  // SKID REGISTER AS SEEN AT THE PORTS
+  // cdat_ready is high exactly when the skid register is empty, so a beat whose
+  // handshake is followed by cdat_ready low waits there until ready rises again.
+  // An eviction beat pins its WBB entry from the cycle after its handshake through
+  // the first cycle with cdat_ready high again, the cycle after its macro write.
+  bit          eco_rule = 1'b0;                // a free inside the pin fails the run
+  bit          skid_full = 1'b0;
+  bit          skid_kind = 1'b0;
+  int          skid_index = 0;
+  longint      skid_since = -1;                // handshake cycle of the waiting beat
+  logic [31:0] skid_pin = '0;                  // WBB entries pinned in this cycle
+  longint      skid_pin_beat_cycle [32];
+  bit          skid_pin_beat [32];
+  bit          skid_pin_waited [32];
+  longint      skid_left_cycle [longint];      // last skid cycle, by handshake cycle
+  longint      pulled_left_cycle [32];         // last skid cycle of a pulled beat, by slot
+  int          skid_evict_waits = 0;
+  int          skid_pulled_waits = 0;
+  int          skid_free_offers = 0;           // frees offered while their entry is pinned
+  int          skid_pin_reports = 0;
+
+  function automatic void skid_clear();
+    skid_full = 0;
+    skid_pin = '0;
+    for (int index = 0; index < 32; index++) begin
+      pulled_left_cycle[index] = -100;
+      skid_pin_waited[index] = 0;
+    end
+  endfunction
+
+  function automatic void track_skid(inputs_t driven, outputs_t last_out, outputs_t now);
+    bit beat_taken;
+    bit free_taken;
+    bit was_full;
+    logic [31:0] pin_next;
+    if (!core_up || !core_rst_n) begin
+      skid_clear();
+      return;
+    end
+    beat_taken = driven.cdat_valid && last_out.cdat_ready;
+    free_taken = driven.wbb_valid && last_out.wbb_ready && driven.wbb_op == 1'b1;
+
+    // free against the pin of the cycle just ended
+    if (driven.wbb_valid && driven.wbb_op == 1'b1 && skid_pin[driven.wbb_index]) begin
+      skid_free_offers++;
+    end
+    if (free_taken && skid_pin[driven.wbb_index]) begin
+      string message;
+      message = $sformatf("free of WBB entry %0d taken in core cycle %0d while pinned by its beat %0d of cycle %0d%s",
+                          driven.wbb_index, core_cycle - 1, skid_pin_beat[driven.wbb_index],
+                          skid_pin_beat_cycle[driven.wbb_index],
+                          skid_pin_waited[driven.wbb_index] ? ", which waits in the skid register" : "");
+      skid_pin_reports++;
+      if (eco_rule) begin
+        fail(message);
+      end else if (skid_pin_reports <= 20) begin
+        $display("NOTE core cycle %0d: %s", core_cycle, message);
+      end
+    end
+
+    // pins of the new cycle
+    pin_next = '0;
+    if (skid_full && skid_kind) begin
+      pin_next[skid_index] = 1;
+    end
+    if (beat_taken && driven.cdat_kind) begin
+      pin_next[driven.cdat_index] = 1;
+      skid_pin_beat[driven.cdat_index] = driven.cdat_beat;
+      skid_pin_beat_cycle[driven.cdat_index] = core_cycle - 1;
+      skid_pin_waited[driven.cdat_index] = 0;
+    end
+    skid_pin = pin_next;
+
+    // occupancy of the new cycle
+    was_full = skid_full;
+    if (beat_taken) begin
+      skid_full = !now.cdat_ready;
+      skid_kind = driven.cdat_kind;
+      skid_index = driven.cdat_index;
+      skid_since = core_cycle - 1;
+      if (skid_full && skid_kind) begin
+        skid_evict_waits++;
+        skid_pin_waited[skid_index] = 1;
+      end
+      if (skid_full && !skid_kind) begin
+        skid_pulled_waits++;
+      end
+    end else begin
+      skid_full = skid_full && !now.cdat_ready;
+    end
+    if (was_full && !skid_full) begin
+      skid_left_cycle[skid_since] = core_cycle - 1;
+      if (!skid_kind) begin
+        pulled_left_cycle[skid_index] = core_cycle - 1;
+      end
+    end
+  endfunction
+
   // CORE CYCLE
   task automatic drop_core_inputs();
     h2d_req_valid = 1'b0;
@@ -1274,7 +1373,8 @@
     if (last_out.d2h_rsp_valid && driven.d2h_rsp_ready) begin
       response_taken(last_out);
     end
-    if (last_out.d2h_dat_valid && driven.d2h_dat_ready) begin
+    // D2H Data taken after a core reset falls is lost with the agent.
+    if (last_out.d2h_dat_valid && driven.d2h_dat_ready && core_up) begin
       data_taken(last_out);
     end
 
@@ -1294,6 +1394,7 @@
     end
     check_reset_ports(now);
     check_port_rules(now);
+    track_skid(driven, last_out, now);
 
     // decisions possible in this cycle
     foreach (snoop_by_uqid[uqid]) begin
@@ -1381,6 +1482,10 @@
     port_request request;
     if (!core_rst_n) begin
       drop_core_inputs();
+      if (link_ready_in_reset > 0) begin
+        d2h_dat_ready = 1'b1;
+        link_ready_in_reset--;
+      end
       return;
     end
 
@@ -2664,6 +2769,7 @@
       slot_owner[index] = null;
     end
     flows_running = 0;
+    skid_clear();
     // dirty lines in the device are lost with the agent
     foreach (golden[line]) begin
       golden[line] = memory_value(line);
@@ -2673,6 +2779,7 @@
   task automatic assert_core_reset();
     core_rst_n = 1'b0;
     drop_core_inputs();
+    d2h_dat_ready = link_ready_in_reset > 0;
     previous_in = sample_inputs();
     core_up = 0;
     core_fall_cycle = core_cycle;
@@ -2711,6 +2818,7 @@
 
   // TESTS
   `include "srg_tests.svh"
+  `include "srg_skid_tests.svh"
 
   // MAIN
   initial begin
@@ -2737,6 +2845,7 @@
     end
     void'($value$plusargs("test=%s", test_name));
     trace_on = $test$plusargs("trace");
+    void'($value$plusargs("eco_rule=%d", eco_rule));
     void'($value$plusargs("seed=%d", seed));
     random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
     void'(random_next());
diff -ruN a/tb/srg_skid_tests.svh b/tb/srg_skid_tests.svh
--- a/tb/srg_skid_tests.svh
+++ b/tb/srg_skid_tests.svh
@@ -0,0 +1,564 @@
+  // LINE DATA WATCH
+  logic [511:0] watch_value [int];  // true line, by UQID
+  logic [511:0] watch_stale [int];  // old line's chunk 1 with the new chunk 0
+  line_t        watch_line  [int];
+  int           watch_errors = 0;
+
+  function automatic void watch_snoop(logic [11:0] uqid, line_t line, logic [511:0] value, logic [511:0] stale);
+    watch_value[int'(uqid)] = value;
+    watch_stale[int'(uqid)] = stale;
+    watch_line[int'(uqid)] = line;
+  endfunction
+
+  always @(core_tick) begin
+    if (core_up && previous_out.d2h_dat_valid && previous_in.d2h_dat_ready &&
+        watch_value.exists(int'(previous_out.d2h_dat_uqid))) begin
+      int uqid;
+      int chunk;
+      uqid = int'(previous_out.d2h_dat_uqid);
+      chunk = int'(previous_out.d2h_dat_chunk);
+      if (previous_out.d2h_dat_data != watch_value[uqid][chunk * 256 +: 256]) begin
+        watch_errors++;
+        fail($sformatf("D2H Data chunk %0d of line %h (UQID %0d) taken in core cycle %0d is wrong%s", chunk,
+                       watch_line[uqid], uqid, core_cycle - 1,
+                       previous_out.d2h_dat_data == watch_stale[uqid][chunk * 256 +: 256] ?
+                       ": it holds the previous line of its WBB entry" : ""));
+      end
+      if (chunk == 1) begin
+        watch_value.delete(uqid);
+        watch_stale.delete(uqid);
+        watch_line.delete(uqid);
+      end
+    end
+  end
+
+  // SLOT REUSE WATCH
+  int slot_named_near_skid = 0;  // data pulls naming a slot soon after its beat left the skid
+
+  always @(core_tick) begin
+    if (core_up && current_out.pull_valid && current_out.pull_op == PULL_DATA &&
+        (!previous_out.pull_valid || previous_in.pull_ready)) begin
+      if (core_cycle - pulled_left_cycle[current_out.pull_slot] <= 8) begin
+        slot_named_near_skid++;
+      end
+    end
+  end
+
+  // HELPERS
+  line_t filler_lines[$];
+
+  function automatic port_request eviction_beat(int entry, bit beat, logic [511:0] value, line_t line);
+    port_request request;
+    request = new();
+    request.port = PORT_CDAT;
+    request.kind = 1'b1;
+    request.index = entry;
+    request.beat = beat;
+    request.data = value[beat * 256 +: 256];
+    request.line = line;
+    return request;
+  endfunction
+
+  function automatic logic [2:0] skid_snoop_opcode(int number);
+    case (number % 3)
+      0: return SNP_DATA;
+      1: return SNP_INV;
+      default: return SNP_CUR;
+    endcase
+  endfunction
+
+  task automatic install_dirty(line_t line);
+    run_job(JOB_INSTALL, line, STATE_M, '0, 0, 0);
+    store_flow(line, epoch);
+  endtask
+
+  task automatic wait_pulled(int entry);
+    int waited;
+    waited = 0;
+    while (!wb_pulled[entry] && waited < 100) begin
+      @(core_tick);
+      waited++;
+    end
+    if (!wb_pulled[entry]) begin
+      fail($sformatf("GO-WritePull for WBB entry %0d not seen", entry));
+    end
+  endtask
+
+  // GO-WritePull after every snoop to the line is done, then the free.
+  task automatic retire_entry(int entry, line_t line, bit dirty);
+    logic [3:0] messages[4];
+    messages = '{H2D_GO_WRITE_PULL, H2D_FAST_GO_WRITE_PULL, H2D_GO_ERR_WRITE_PULL, H2D_GO};
+    if (!dirty) begin
+      messages[0] = H2D_GO_WRITE_PULL_DROP;
+    end
+    send_h2d_rsp(messages[entry % 4], {8'h00, GO_STATE_I}, 12'(64 + entry));
+    wait_pulled(entry);
+    post_wait(new_wbb(1'b1, entry, line, dirty));
+    wb_reserved[entry] = 0;
+  endtask
+
+  // Fillers are dirty entries 0 up with both beats in the write-back memory. Their
+  // row 3 snoops queue line reads behind a stalled D2H Data.
+  task automatic queue_writeback_reads(int round, int fillers);
+    int waited;
+    bit decided;
+    filler_lines.delete();
+    for (int number = 0; number < fillers; number++) begin
+      line_t line;
+      line = test_line(6000 + round * 8 + number, 100 + number);
+      filler_lines.push_back(line);
+      void'(start_job(JOB_INSTALL, line, STATE_M, '0, 0, 0));
+    end
+    quiesce(3000);
+    for (int number = 0; number < fillers; number++) begin
+      wb_reserved[number] = 1;
+      drop_flow_entry(filler_lines[number], number);
+    end
+    dat_ready_percent = 0;
+    for (int number = 0; number < fillers; number++) begin
+      void'(queue_snoop(skid_snoop_opcode(round + number), filler_lines[number]));
+    end
+    waited = 0;
+    decided = 0;
+    while (!decided && waited < 200) begin
+      @(core_tick);
+      waited++;
+      decided = snoop_out.size() == 0;
+      foreach (filler_lines[number]) begin
+        if (!snoop_by_line.exists(filler_lines[number])) begin
+          decided = 0;
+        end else if (!snoop_by_line[filler_lines[number]].pull_accepted) begin
+          decided = 0;
+        end
+      end
+    end
+    wait_cycles(4);
+  endtask
+
+  task automatic retire_fillers();
+    wait_snoops_done(3000);
+    foreach (filler_lines[number]) begin
+      retire_entry(number, filler_lines[number], 1'b1);
+    end
+  endtask
+
+  // Dirty line Y in entry: allocate with its eviction, beat 0, a snoop, and beat 1
+  // held until the snoop has had time to be decided. The snoop must wait for beat 1.
+  task automatic dirty_tail(int entry, line_t line, logic [511:0] stale_high, int snoop_offset, logic [2:0] opcode,
+                            output longint allocate_cycle);
+    port_request allocate;
+    port_request eviction;
+    port_request first;
+    port_request second;
+    logic [511:0] value;
+    logic [11:0] uqid;
+    int way;
+    value = device_data[line];
+    way = cache_way_of(line);
+    wb_reserved[entry] = 1;
+    allocate = new_wbb(1'b0, entry, line, 1'b1);
+    eviction = new_update(EFFECT_EVICT, UPD_EVICT, set_of(line), way[2:0], tag_of(line), STATE_I);
+    eviction.after = allocate;
+    post(allocate);
+    post(eviction);
+    wait_request(allocate, epoch);
+    allocate_cycle = allocate.done_cycle;
+    first = eviction_beat(entry, 1'b0, value, line);
+    second = eviction_beat(entry, 1'b1, value, line);
+    if (snoop_offset < 0) begin
+      uqid = queue_snoop(opcode, line);
+      wait_cycles(-snoop_offset);
+      post(first);
+    end else begin
+      post(first);
+      wait_request(first, epoch);
+      wait_cycles(snoop_offset);
+      uqid = queue_snoop(opcode, line);
+    end
+    watch_snoop(uqid, line, value, {stale_high[511:256], value[255:0]});
+    while (snoop_out.size() > 0) begin
+      @(core_tick);
+    end
+    wait_request(first, epoch);
+    wait_cycles(24);
+    if (snoop_by_uqid.exists(uqid) && snoop_by_uqid[uqid].response_seen) begin
+      fail($sformatf("snoop to line %h answered with beat 1 of WBB entry %0d not yet sent", line, entry));
+    end
+    post(second);
+    wait_request(second, epoch);
+    wait_request(eviction, epoch);
+    wait_snoops_done(3000);
+    retire_entry(entry, line, 1'b1);
+  endtask
+
+  // Racing entry: dirty X allocated, evicted, beat 0 sent and GO-WritePull received.
+  task automatic open_racing_entry(int entry, line_t line, output port_request second, output logic [511:0] value);
+    port_request allocate;
+    int way;
+    install_dirty(line);
+    way = cache_way_of(line);
+    wb_reserved[entry] = 1;
+    allocate = new_wbb(1'b0, entry, line, 1'b1);
+    post_wait(allocate);
+    post_wait(new_update(EFFECT_EVICT, UPD_EVICT, set_of(line), way[2:0], tag_of(line), STATE_I));
+    value = wb_copy[entry];
+    post_wait(eviction_beat(entry, 1'b0, value, line));
+    second = eviction_beat(entry, 1'b1, value, line);
+    send_h2d_rsp(H2D_GO_WRITE_PULL, {8'h00, GO_STATE_I}, 12'(64 + entry));
+    wait_pulled(entry);
+  endtask
+
+  // D2H Data opens and beat 1 of the racing entry follows beat_delay cycles later.
+  task automatic take_beat_during_reads(port_request second, int beat_delay, output longint start_cycle);
+    dat_ready_percent = 100;
+    start_cycle = core_cycle;
+    wait_cycles(beat_delay);
+    post(second);
+    wait_request(second, epoch);
+  endtask
+
+  function automatic string skid_wait_text(longint beat_cycle, longint start_cycle);
+    if (!skid_left_cycle.exists(beat_cycle)) begin
+      return "written at once";
+    end
+    return $sformatf("in the skid register until T+%0d", skid_left_cycle[beat_cycle] - start_cycle);
+  endfunction
+
+  // The free was taken inside the pin of a beat that waited in the skid register.
+  function automatic bit free_inside_pin(longint beat_cycle, longint free_cycle);
+    return skid_left_cycle.exists(beat_cycle) && free_cycle <= skid_left_cycle[beat_cycle] + 1;
+  endfunction
+
+  // FREE AND ALLOCATE BEHIND A SKID BEAT
+  // An eviction beat that waits in the skid register writes the write-back memory
+  // and reports to the WBB copy late. A free and allocate of its entry taken
+  // meanwhile would leave the old chunk 1 under the new line.
+  task automatic skid_race_round(int round, int beat_delay, int free_delay, int allocate_delay, int snoop_offset,
+                                 int fillers, output bit offered, output bit taken, output bit wrong);
+    int entry;
+    int errors;
+    line_t old_line;
+    line_t new_line;
+    port_request second;
+    port_request free_request;
+    logic [511:0] old_value;
+    longint start_cycle;
+    longint allocate_cycle;
+    longint offers;
+
+    entry = 16 + round % 16;
+    old_line = test_line(6500 + round, 120);
+    new_line = test_line(6600 + round, 121);
+    open_racing_entry(entry, old_line, second, old_value);
+    install_dirty(new_line);
+    queue_writeback_reads(round, fillers);
+    errors = watch_errors;
+
+    // race
+    take_beat_during_reads(second, beat_delay, start_cycle);
+    wait_cycles(free_delay);
+    offers = skid_free_offers;
+    free_request = new_wbb(1'b1, entry, old_line, 1'b1);
+    post(free_request);
+    wait_request(free_request, epoch);
+    offered = skid_free_offers != offers;
+    wb_reserved[entry] = 0;
+    wait_cycles(allocate_delay);
+    dirty_tail(entry, new_line, old_value, snoop_offset, skid_snoop_opcode(round) == SNP_CUR ? SNP_DATA :
+               skid_snoop_opcode(round), allocate_cycle);
+    taken = free_inside_pin(second.done_cycle, free_request.done_cycle);
+    wrong = watch_errors != errors;
+    $display("skid_race round %0d: %0d fillers, beat 1 at T+%0d %s, free taken T+%0d, allocate taken T+%0d, snoop %0d%s",
+             round, fillers, second.done_cycle - start_cycle, skid_wait_text(second.done_cycle, start_cycle),
+             free_request.done_cycle - start_cycle, allocate_cycle - start_cycle, snoop_offset,
+             wrong ? ", data wrong" : "");
+    retire_fillers();
+  endtask
+
+  task automatic test_skid_race();
+    int offsets[3];
+    int offered_count;
+    int taken_count;
+    int wrong_count;
+    int rounds;
+    bit offered;
+    bit taken;
+    bit wrong;
+
+    power_up(16, 8);
+    set_pressure(100, 100, 100, 100, 100);
+    offsets = '{-2, 0, 3};
+    rounds = 24;
+    offered_count = 0;
+    taken_count = 0;
+    wrong_count = 0;
+    for (int round = 0; round < rounds; round++) begin
+      skid_race_round(round, round % 6, (round / 6) % 2, (round / 12) % 2, offsets[(round + round / 6) % 3],
+                      5 + round % 2, offered, taken, wrong);
+      offered_count += offered;
+      taken_count += taken;
+      wrong_count += wrong;
+    end
+    $display("skid_race: free offered while pinned in %0d of %0d rounds, taken while pinned in %0d, data wrong in %0d",
+             offered_count, rounds, taken_count, wrong_count);
+    if (offered_count < rounds / 3) begin
+      fail($sformatf("the free met a waiting beat in only %0d of %0d rounds", offered_count, rounds));
+    end
+    final_checks();
+  endtask
+
+  // PULLED LINES
+  // Few slots turn over fast while staging reads push pulled beats into the skid
+  // register, so slots are named again soon after their beats left it.
+  task automatic test_skid_pulled();
+    line_t lines[$];
+    int ready_levels[4];
+    longint stop_cycle;
+
+    power_up(16, 8);
+    set_pressure(100, 100, 100, 100, 100);
+    for (int number = 0; number < 10; number++) begin
+      line_t line;
+      line = test_line(7000 + number, 140 + number);
+      void'(start_job(JOB_INSTALL, line, STATE_M, '0, 0, 0));
+      lines.push_back(line);
+    end
+    quiesce(3000);
+    ready_levels = '{100, 0, 70, 50};
+    for (int pattern = 0; pattern < 8; pattern++) begin
+      set_pressure(100, ready_levels[pattern % 4], 100, pattern >= 4 ? 60 : 100, 100);
+      stop_cycle = core_cycle + 300;
+      while (core_cycle < stop_cycle) begin
+        @(core_tick);
+        if (ready_levels[pattern % 4] == 0 && core_cycle % 40 == 20) begin
+          dat_ready_percent = 100;
+        end
+        if (ready_levels[pattern % 4] == 0 && core_cycle % 40 == 0) begin
+          dat_ready_percent = 0;
+        end
+        if (snoop_out.size() < 3) begin
+          line_t line;
+          line = lines[random_below(lines.size())];
+          if (!line_snoop_busy(line)) begin
+            store_flow(line, epoch);
+            void'(queue_snoop(SNP_CUR, line));
+          end
+        end
+      end
+      dat_ready_percent = 100;
+      wait_snoops_done(3000);
+    end
+    set_pressure(100, 100, 100, 100, 100);
+    $display("skid_pulled: %0d pulled beats waited in the skid register, %0d slots named again within 8 cycles of it",
+             skid_pulled_waits, slot_named_near_skid);
+    if (skid_pulled_waits == 0 || slot_named_near_skid == 0) begin
+      fail("no pulled beat waited in the skid register next to a slot named again");
+    end
+    final_checks();
+  endtask
+
+  // CLEAN ENTRY ON THE RACING INDEX
+  // Even rounds snoop the clean line while the old beat may still wait. Odd rounds
+  // free the clean entry at once and allocate it again for a dirty line.
+  task automatic skid_clean_round(int round, int beat_delay, int fillers, output bit offered, output bit wrong);
+    int entry;
+    int errors;
+    int way;
+    line_t old_line;
+    line_t clean_line;
+    line_t new_line;
+    port_request second;
+    port_request free_request;
+    port_request allocate;
+    port_request eviction;
+    logic [511:0] old_value;
+    longint start_cycle;
+    longint allocate_cycle;
+    longint clean_cycle;
+    longint offers;
+
+    entry = 16 + round % 16;
+    old_line = test_line(7500 + round, 122);
+    clean_line = test_line(7600 + round, 123);
+    new_line = test_line(7700 + round, 124);
+    open_racing_entry(entry, old_line, second, old_value);
+    run_job(JOB_INSTALL, clean_line, STATE_E, '0, 0, 0);
+    install_dirty(new_line);
+    queue_writeback_reads(round, fillers);
+    errors = watch_errors;
+
+    // race
+    take_beat_during_reads(second, beat_delay, start_cycle);
+    offers = skid_free_offers;
+    free_request = new_wbb(1'b1, entry, old_line, 1'b1);
+    post(free_request);
+    wait_request(free_request, epoch);
+    offered = skid_free_offers != offers;
+    way = cache_way_of(clean_line);
+    allocate = new_wbb(1'b0, entry, clean_line, 1'b0);
+    eviction = new_update(EFFECT_EVICT, UPD_EVICT, set_of(clean_line), way[2:0], tag_of(clean_line), STATE_I);
+    eviction.after = allocate;
+    post(allocate);
+    post(eviction);
+    wait_request(allocate, epoch);
+    clean_cycle = allocate.done_cycle;
+    if (round % 2 == 0) begin
+      void'(queue_snoop(skid_snoop_opcode(round / 2), clean_line));
+      wait_snoops_done(3000);
+    end
+    wait_request(eviction, epoch);
+    retire_entry(entry, clean_line, 1'b0);
+    dirty_tail(entry, new_line, old_value, round % 3 - 1, SNP_INV, allocate_cycle);
+    wrong = watch_errors != errors;
+    $display("skid_clean round %0d: %s, beat 1 at T+%0d %s, free taken T+%0d, clean allocate T+%0d, dirty allocate T+%0d%s",
+             round, round % 2 ? "clean entry freed at once" : "clean line snooped", second.done_cycle - start_cycle,
+             skid_wait_text(second.done_cycle, start_cycle), free_request.done_cycle - start_cycle,
+             clean_cycle - start_cycle, allocate_cycle - start_cycle, wrong ? ", data wrong" : "");
+    retire_fillers();
+  endtask
+
+  task automatic test_skid_clean();
+    int offered_count;
+    int wrong_count;
+    bit offered;
+    bit wrong;
+    power_up(16, 8);
+    set_pressure(100, 100, 100, 100, 100);
+    offered_count = 0;
+    wrong_count = 0;
+    for (int round = 0; round < 16; round++) begin
+      skid_clean_round(round, (round / 2) % 4, 5 + (round / 8), offered, wrong);
+      offered_count += offered;
+      wrong_count += wrong;
+    end
+    $display("skid_clean: free offered while pinned in %0d of 16 rounds, data wrong in %0d", offered_count, wrong_count);
+    if (offered_count < 5) begin
+      fail($sformatf("the free met a waiting beat in only %0d of 16 rounds", offered_count));
+    end
+    final_checks();
+  endtask
+
+  // CORE RESET WITH A BEAT IN THE SKID REGISTER
+  // The link may keep taking D2H Data for a few cycles into the reset, which keeps
+  // the reads going and the beat waiting until the block's own reset arrives.
+  task automatic test_skid_reset();
+    int entry;
+    int waiting_count;
+    line_t old_line;
+    line_t new_line;
+    port_request second;
+    logic [511:0] old_value;
+    longint start_cycle;
+    longint allocate_cycle;
+    bit waiting;
+
+    power_up(16, 8);
+    set_pressure(100, 100, 100, 100, 100);
+    waiting_count = 0;
+    for (int round = 0; round < 8; round++) begin
+      entry = 16 + round;
+      old_line = test_line(8000 + round, 125);
+      new_line = test_line(8100 + round, 126);
+      open_racing_entry(entry, old_line, second, old_value);
+      queue_writeback_reads(round, 6);
+      take_beat_during_reads(second, round % 3, start_cycle);
+      wait_cycles(round / 4);
+      waiting = skid_full && skid_kind && skid_index == entry;
+      waiting_count += waiting;
+      link_ready_in_reset = round % 2 ? 5 : 0;
+      assert_core_reset();
+      wait_cycles(16 + round);
+      release_core_reset();
+      wait_core_up(400);
+      set_pressure(100, 100, 100, 100, 100);
+      install_dirty(new_line);
+      dirty_tail(entry, new_line, old_value, round % 3 - 1, round % 2 ? SNP_DATA : SNP_INV, allocate_cycle);
+      $display("skid_reset round %0d: beat 1 at T+%0d, %s at the reset, link ready for %0d reset cycles",
+               round, second.done_cycle - start_cycle, waiting ? "waiting in the skid register" : "written",
+               round % 2 ? 5 : 0);
+    end
+    $display("skid_reset: beat waiting in the skid register at %0d of 8 resets", waiting_count);
+    if (waiting_count < 4) begin
+      fail($sformatf("the beat waited in the skid register at only %0d of 8 resets", waiting_count));
+    end
+    final_checks();
+  endtask
+
+  // FREE IN THE CYCLE AFTER A DIRECT BEAT
+  task automatic test_skid_direct();
+    int offsets[3];
+    int entry;
+    int direct_count;
+    int next_count;
+    line_t old_line;
+    line_t new_line;
+    port_request second;
+    port_request free_request;
+    logic [511:0] old_value;
+    longint allocate_cycle;
+    bit direct;
+
+    power_up(16, 8);
+    set_pressure(100, 100, 100, 100, 100);
+    offsets = '{-2, 0, 3};
+    direct_count = 0;
+    next_count = 0;
+    for (int round = 0; round < 18; round++) begin
+      entry = round % 32;
+      old_line = test_line(8500 + round, 127);
+      new_line = test_line(8600 + round, 128);
+      install_dirty(new_line);
+      open_racing_entry(entry, old_line, second, old_value);
+      wait_cycles((round / 9) * 3);
+      post(second);
+      wait_request(second, epoch);
+      direct = current_out.cdat_ready;
+      direct_count += direct;
+      free_request = new_wbb(1'b1, entry, old_line, 1'b1);
+      post(free_request);
+      wait_request(free_request, epoch);
+      next_count += free_request.done_cycle == second.done_cycle + 1;
+      wb_reserved[entry] = 0;
+      wait_cycles(round % 3);
+      dirty_tail(entry, new_line, old_value, offsets[(round / 3) % 3], round % 2 ? SNP_INV : SNP_DATA, allocate_cycle);
+      $display("skid_direct round %0d: beat 1 in cycle H %s, free taken H+%0d, allocate taken H+%0d", round,
+               direct ? "written at once" : "in the skid register", free_request.done_cycle - second.done_cycle,
+               allocate_cycle - second.done_cycle);
+    end
+    $display("skid_direct: beat 1 written at once in %0d of 18 rounds, free taken in the next cycle in %0d", direct_count,
+             next_count);
+    if (direct_count == 0) begin
+      fail("no beat 1 was written at once, so the case did not run");
+    end
+    final_checks();
+  endtask
+
+  initial begin
+    wait (test_number == 11);
+    test_skid_race();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_number == 12);
+    test_skid_pulled();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_number == 13);
+    test_skid_clean();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_number == 14);
+    test_skid_reset();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_number == 15);
+    test_skid_direct();
+    test_finished = 1;
+  end
diff -ruN a/tb/srg_tests.svh b/tb/srg_tests.svh
--- a/tb/srg_tests.svh
+++ b/tb/srg_tests.svh
@@ -2355,6 +2355,11 @@
       "resets":    test_number = 8;
       "parity":    test_number = 9;
       "random":    test_number = 10;
+      "skid_race":   test_number = 11;
+      "skid_pulled": test_number = 12;
+      "skid_clean":  test_number = 13;
+      "skid_reset":  test_number = 14;
+      "skid_direct": test_number = 15;
       default: begin
         fail($sformatf("no test named %s", test_name));
         test_finished = 1;
@@ -2366,4 +2371,6 @@
              pull_op_seen[0], pull_op_seen[1], pull_op_seen[2], pull_op_seen[3]);
     $display("%0d snoops, %0d responses, %0d chunks, %0d stores, %0d write pulls (%0d bogus), %0d core cycles",
              snoops_accepted, responses_taken, chunks_taken, store_count, write_pulls, bogus_write_pulls, core_cycle);
+    $display("skid register: %0d eviction and %0d pulled beats waited, %0d frees offered and %0d taken while pinned",
+             skid_evict_waits, skid_pulled_waits, skid_free_offers, skid_pin_reports);
   endtask
