diff -ruN a/tb/otoro_srg_tb.sv b/tb/otoro_srg_tb.sv
--- a/tb/otoro_srg_tb.sv
+++ b/tb/otoro_srg_tb.sv
@@ -284,6 +284,7 @@
   int            row_seen[10];
   int            pull_op_seen[4];
   int            d2h_chunk_open = -1;
+  longint        dat_pulled_end_cycle = -10;     // last transfer of chunk 1 of a pulled line
   int            slot_named [32];                // data pulls that named each staging slot
   longint        repaired_cycle[512][8];
   longint        responses_presented = 0;
@@ -867,6 +868,9 @@
       return;
     end
     snoop = snoop_by_uqid[sample.d2h_dat_uqid];
+    if (sample.d2h_dat_chunk && snoop.pull_seen && snoop.pull_kind == PULL_DATA) begin
+      dat_pulled_end_cycle = core_cycle - 1;
+    end
     if (!sample.d2h_dat_chunk) begin
       order_line_sent(snoop);
     end
@@ -1016,11 +1020,11 @@
   // beat, and chunk 1 of a write-back line from the cycle after chunk 0. The ports
   // show a write-back line's decision only as a window, and the interface gives no
   // time from it to chunk 0, so a cycle in which such a line may be next is not judged.
-  typedef enum {DAT_SENT, DAT_NO_LINE, DAT_BEAT_DUE, DAT_UNJUDGED, DAT_IN_BLOCK} dat_idle_e;
+  typedef enum {DAT_SENT, DAT_NO_LINE, DAT_BEAT_DUE, DAT_UNJUDGED, DAT_IN_BLOCK, DAT_EARLY_OFF} dat_idle_e;
 
   bit        dat_idle_check = 1'b1;          // an idle cycle with the next chunk in the block fails the run
   int        dat_idle_reports = 0;
-  int        dat_idle_counts [5] = '{0, 0, 0, 0, 0};
+  int        dat_idle_counts [6] = '{0, 0, 0, 0, 0, 0};
   dat_idle_e dat_idle_kind = DAT_SENT;       // class of the cycle that just ended
 
   function automatic bit may_be_writeback(snoop_record snoop);
@@ -1097,6 +1101,13 @@
     end
     cycle = core_cycle - 1;
     dat_idle_kind = dat_idle_class(cycle, next, chunk);
+
+    // With CTRL[31] set, the cycle after a pulled line may be idle once before the
+    // next line's chunk 0, because that chunk is not read early.
+    if (dat_idle_kind == DAT_IN_BLOCK && chunk == 0 && dat_pulled_end_cycle == cycle - 1 &&
+        (reference.early_read_dis || reference.early_read_unsure)) begin
+      dat_idle_kind = DAT_EARLY_OFF;
+    end
     dat_idle_counts[int'(dat_idle_kind)]++;
     if (dat_idle_kind != DAT_IN_BLOCK) begin
       return;
@@ -2885,12 +2896,19 @@
     end
   endfunction
 
+  function automatic bit ahb_ctrl_write(ahb_job job);
+    return job.kind == AHB_HERE && job.write && job.addr == REG_CTRL && job.size == 3'b010;
+  endfunction
+
   function automatic void ahb_complete(ahb_job job, ahb_sample_t seen);
     longint start;
     job.end_cycle = fab_cycle;
     job.error = seen.hresp;
     job.rdata = seen.hrdata;
     job.done = 1;
+    if (ahb_ctrl_write(job) && !seen.hresp) begin
+      reference.apply_ctrl_write(job.wdata);
+    end
     if (job.kind == AHB_HERE) begin
       // every transfer ends within 24 cycles of its address phase, or of a fabric reset
       start = job.address_cycle;
@@ -2974,6 +2992,9 @@
       if (ahb_address_job != null) begin
         if (ahb_address_real) begin
           ahb_address_job.address_cycle = fab_cycle;
+          if (ahb_ctrl_write(ahb_address_job)) begin
+            reference.start_ctrl_write(ahb_address_job.wdata);
+          end
           ahb_data_job = ahb_address_job;
           ahb_address_job = null;
         end
@@ -3318,6 +3339,7 @@
   `include "srg_tests.svh"
   `include "srg_skid_tests.svh"
   `include "srg_stage_tests.svh"
+  `include "srg_early_read_tests.svh"
 
   // MAIN
   initial begin
diff -ruN a/tb/srg_early_read_tests.svh b/tb/srg_early_read_tests.svh
--- a/tb/srg_early_read_tests.svh
+++ b/tb/srg_early_read_tests.svh
@@ -0,0 +1,697 @@
+  // EARLY READ OF THE NEXT LINE (CTRL[31])
+  // While EARLY_READ_DIS is set, a pulled line streamed past the staging memory and
+  // followed by a line that a memory can read leaves one idle D2H Data cycle.
+  task automatic write_early_read_dis(bit value);
+    expect_write(REG_CTRL, value ? 32'h8000_0003 : 32'h0000_0003, "CTRL[31]");
+  endtask
+
+  // D2H Data transfers of the lines under test
+  bit     early_watch = 1'b0;
+  int     early_log_uqid [$];
+  bit     early_log_chunk [$];
+  longint early_log_cycle [$];
+  longint early_sent [int][2];     // transfer cycle, by UQID and chunk
+  longint early_valid [int];       // first cycle with chunk 0 valid, by UQID
+  int     early_ready_low = 0;     // cycles with d2h_dat_ready low while watched
+
+  function automatic void early_watch_start();
+    early_log_uqid.delete();
+    early_log_chunk.delete();
+    early_log_cycle.delete();
+    early_sent.delete();
+    early_valid.delete();
+    early_ready_low = 0;
+    early_watch = 1;
+  endfunction
+
+  always @(core_tick) begin
+    if (early_watch && core_up) begin
+      if (previous_out.d2h_dat_valid && previous_in.d2h_dat_ready) begin
+        early_log_uqid.push_back(int'(previous_out.d2h_dat_uqid));
+        early_log_chunk.push_back(previous_out.d2h_dat_chunk);
+        early_log_cycle.push_back(core_cycle - 1);
+        if (!early_sent.exists(int'(previous_out.d2h_dat_uqid))) begin
+          early_sent[int'(previous_out.d2h_dat_uqid)] = '{-1, -1};
+        end
+        early_sent[int'(previous_out.d2h_dat_uqid)][previous_out.d2h_dat_chunk] = core_cycle - 1;
+      end
+      if (!previous_in.d2h_dat_ready) begin
+        early_ready_low++;
+      end
+      if (current_out.d2h_dat_valid && !current_out.d2h_dat_chunk && !early_valid.exists(int'(current_out.d2h_dat_uqid))) begin
+        early_valid[int'(current_out.d2h_dat_uqid)] = core_cycle;
+      end
+    end
+  end
+
+  function automatic longint sent_cycle(int uqid, int chunk);
+    if (!early_sent.exists(uqid)) begin
+      return -1;
+    end
+    return early_sent[uqid][chunk];
+  endfunction
+
+  // Every line's two chunks leave once each, back to back, and the lines in the
+  // order given. Lost, repeated and reordered beats all fail here.
+  function automatic void check_beats(int order[$], string what);
+    int position;
+    position = 0;
+    foreach (order[number]) begin
+      for (int chunk = 0; chunk < 2; chunk++) begin
+        if (position >= early_log_uqid.size()) begin
+          fail($sformatf("%s: chunk %0d of UQID %0d (line %0d of %0d) never left on D2H Data", what, chunk, order[number],
+                         number, order.size()));
+          return;
+        end
+        if (early_log_uqid[position] != order[number] || early_log_chunk[position] != chunk[0]) begin
+          fail($sformatf("%s: transfer %0d in core cycle %0d was chunk %0d of UQID %0d, expected chunk %0d of UQID %0d",
+                         what, position, early_log_cycle[position], early_log_chunk[position], early_log_uqid[position],
+                         chunk, order[number]));
+          return;
+        end
+        position++;
+      end
+    end
+    if (position != early_log_uqid.size()) begin
+      fail($sformatf("%s: %0d chunks left on D2H Data after the last expected one, the first of UQID %0d", what,
+                     early_log_uqid.size() - position, early_log_uqid[position]));
+    end
+  endfunction
+
+  // A pulled line's beats stay with the cache until released.
+  function automatic port_request pulled_beat_request(line_t line, bit beat);
+    foreach (port_queue[PORT_CDAT][index]) begin
+      port_request request;
+      request = port_queue[PORT_CDAT][index];
+      if (!request.kind && request.line == line && request.beat == beat && !request.done) begin
+        return request;
+      end
+    end
+    return null;
+  endfunction
+
+  function automatic void release_pulled(line_t line, longint cycle);
+    for (int beat = 0; beat < 2; beat++) begin
+      port_request request;
+      request = pulled_beat_request(line, beat[0]);
+      if (request == null) begin
+        fail($sformatf("no beat %0d of line %h waits with the cache", beat, line));
+      end else begin
+        request.not_before = cycle;
+      end
+    end
+  endfunction
+
+  task automatic wait_pull_taken(line_t line, int limit);
+    int waited;
+    waited = 0;
+    while (!line_pull_accepted(line) && waited < limit) begin
+      @(core_tick);
+      waited++;
+    end
+    if (!line_pull_accepted(line)) begin
+      fail($sformatf("pull for line %h not taken within %0d cycles", line, limit));
+    end
+  endtask
+
+  function automatic snoop_record record_of(line_t line);
+    if (!snoop_by_line.exists(line)) begin
+      return null;
+    end
+    return snoop_by_line[line];
+  endfunction
+
+  // Lines for a round: dirty lines the cache holds, and write-back lines in WBB
+  // entries from first_entry up, with both beats in the write-back memory.
+  task automatic early_lines(int base, int pulled_count, int writeback_count, int first_entry, output line_t pulled[$],
+                             output line_t writeback[$]);
+    pulled.delete();
+    writeback.delete();
+    for (int number = 0; number < pulled_count + writeback_count; number++) begin
+      line_t line;
+      line = test_line(base + number, (base + number * 5) % 512);
+      void'(start_job(JOB_INSTALL, line, STATE_M, '0, 0, 0));
+      if (number < pulled_count) begin
+        pulled.push_back(line);
+      end else begin
+        writeback.push_back(line);
+      end
+    end
+    quiesce(3000);
+    foreach (writeback[number]) begin
+      wb_reserved[first_entry + number] = 1;
+      drop_flow_entry(writeback[number], first_entry + number);
+    end
+  endtask
+
+  task automatic retire_lines(line_t writeback[$], int first_entry);
+    wait_snoops_done(3000);
+    foreach (writeback[number]) begin
+      retire_entry(first_entry + number, writeback[number], 1'b1);
+    end
+  endtask
+
+  // RESET VALUE AND READ-BACK
+  task automatic test_early_read_bit();
+    power_up(16, 8);
+    expect_read(REG_CTRL, 32'h3, '1, "CTRL reset, EARLY_READ_DIS clear");
+    expect_write(REG_CTRL, 32'h8000_0003, "CTRL");
+    expect_read(REG_CTRL, 32'h8000_0003, '1, "EARLY_READ_DIS set");
+    if (!reference.early_read_dis) begin
+      fail("reference model did not take CTRL[31] from the write");
+    end
+
+    // bits 30:3 stay 0 whatever is written
+    expect_write(REG_CTRL, 32'hFFFF_FFFB, "CTRL");
+    expect_read(REG_CTRL, 32'h8000_0003, '1, "CTRL unused bits with EARLY_READ_DIS");
+    expect_write(REG_CTRL, 32'h7FFF_FFF9, "CTRL");
+    expect_read(REG_CTRL, 32'h0000_0001, '1, "EARLY_READ_DIS cleared, unused bits");
+    expect_write(REG_CTRL, 32'h8000_0004, "CTRL");
+    expect_read(REG_CTRL, 32'h8000_0004, '1, "EARLY_READ_DIS with PERR_INJECT alone");
+    expect_write(REG_CTRL, 32'h8000_0003, "CTRL");
+
+    // a fabric reset alone keeps it, a core reset clears it
+    fab_reset_pulse(8);
+    wait_cycles(40);
+    expect_read(REG_CTRL, 32'h8000_0003, '1, "EARLY_READ_DIS after a fabric reset");
+    core_reset_pulse(16);
+    wait_core_up(400);
+    wait_cycles(2);
+    if (reference.early_read_dis) begin
+      fail("reference model kept CTRL[31] through the core reset");
+    end
+    expect_read(REG_CTRL, 32'h3, '1, "EARLY_READ_DIS after a core reset");
+    final_checks();
+  endtask
+
+  // ONE TRANSITION
+  // Streamed: the pulled line's beat 0 reaches the stage while no line is fetched, and
+  // its beat 1 comes some cycles later, so both go to D2H Data past the staging
+  // memory. The next line is a write-back line decided between the two beats, or a
+  // pulled line whose beats the cache returns between them, which are written to the
+  // staging memory. From memory: two write-back lines fill the output behind a
+  // stalled link, so the pulled line is written to its slot and read back.
+  localparam int STEP_WRITEBACK = 0;
+  localparam int STEP_STAGED    = 1;
+  localparam int STEP_MEMORY    = 2;
+
+  task automatic early_step_round(int round, int kind, output int idle, output int expected, output bit formed);
+    line_t pulled[$];
+    line_t writeback[$];
+    snoop_record first;
+    int order[$];
+    int first_uqid;
+    int next_uqid;
+    int waited;
+    longint last_chunk;
+    bit streamed;
+    port_request late;
+    string step_text;
+
+    early_lines(12000 + round * 8, 2, 2, 0, pulled, writeback);
+    dat_ready_percent = 100;
+    pulled_beat_delay = 1000000;
+    early_watch_start();
+    formed = 0;
+    order.delete();
+
+    case (kind)
+      STEP_WRITEBACK: begin
+        first_uqid = int'(queue_snoop(SNP_CUR, pulled[0]));
+        wait_pull_taken(pulled[0], 200);
+        first = record_of(pulled[0]);
+        release_pulled(pulled[0], core_cycle);
+        late = pulled_beat_request(pulled[0], 1'b1);
+        late.not_before = core_cycle + 8;
+        waited = 0;
+        while (first.beat_cycle[0] < 0 && waited < 100) begin
+          @(core_tick);
+          waited++;
+        end
+        next_uqid = int'(queue_snoop(skid_snoop_opcode(round), writeback[0]));
+        order = '{first_uqid, next_uqid};
+      end
+      STEP_STAGED: begin
+        port_request beats[4];
+        first_uqid = int'(queue_snoop(SNP_CUR, pulled[0]));
+        next_uqid = int'(queue_snoop(SNP_DATA, pulled[1]));
+        wait_pull_taken(pulled[0], 200);
+        wait_pull_taken(pulled[1], 200);
+        first = record_of(pulled[0]);
+
+        // beat 0 of the first line, both beats of the second, beat 1 of the first
+        beats[0] = pulled_beat_request(pulled[0], 1'b0);
+        beats[1] = pulled_beat_request(pulled[1], 1'b0);
+        beats[2] = pulled_beat_request(pulled[1], 1'b1);
+        beats[3] = pulled_beat_request(pulled[0], 1'b1);
+        port_queue[PORT_CDAT].delete();
+        foreach (beats[number]) begin
+          beats[number].not_before = core_cycle + (number == 3 ? 6 : 0);
+          port_queue[PORT_CDAT].push_back(beats[number]);
+        end
+        order = '{first_uqid, next_uqid};
+      end
+      default: begin
+        // two write-back lines ahead behind a stalled link
+        dat_ready_percent = 0;
+        order.push_back(int'(queue_snoop(SNP_DATA, writeback[0])));
+        wait_pull_taken(writeback[0], 200);
+        order.push_back(int'(queue_snoop(SNP_INV, writeback[1])));
+        wait_pull_taken(writeback[1], 200);
+        wait_cycles(8);
+        first_uqid = int'(queue_snoop(SNP_CUR, pulled[0]));
+        wait_pull_taken(pulled[0], 200);
+        first = record_of(pulled[0]);
+        release_pulled(pulled[0], core_cycle);
+        waited = 0;
+        while (first.beat_cycle[1] < 0 && waited < 100) begin
+          @(core_tick);
+          waited++;
+        end
+
+        // the next line, a pulled line written to its slot behind the first
+        next_uqid = int'(queue_snoop(SNP_DATA, pulled[1]));
+        wait_pull_taken(pulled[1], 200);
+        release_pulled(pulled[1], core_cycle);
+        wait_cycles(12);
+        dat_ready_percent = 100;
+        order.push_back(first_uqid);
+        order.push_back(next_uqid);
+      end
+    endcase
+    pulled_beat_delay = 0;
+    retire_lines(writeback, 0);
+    early_watch = 0;
+
+    check_beats(order, $sformatf("early_read_step round %0d", round));
+    last_chunk = sent_cycle(first_uqid, 1);
+    idle = int'(sent_cycle(next_uqid, 0) - last_chunk - 1);
+
+    // The chunk left past the staging memory when it was sent within C+3 of its beat.
+    streamed = first != null && last_chunk >= 0 && last_chunk <= first.beat_cycle[1] + 3;
+    if (kind == STEP_MEMORY) begin
+      formed = first != null && !streamed && first.beat_cycle[0] >= 0 && first.beat_cycle[0] < sent_cycle(order[0], 0);
+    end else begin
+      formed = streamed;
+    end
+    expected = reference.transition_idle(kind != STEP_MEMORY, 1'b1);
+    case (kind)
+      STEP_WRITEBACK: step_text = "streamed pulled line followed by a write-back line";
+      STEP_STAGED:    step_text = "streamed pulled line followed by a pulled line from its slot";
+      default:        step_text = "pulled line from its slot followed by another";
+    endcase
+    if (!formed) begin
+      fail($sformatf("early_read_step round %0d: no %s (beat 1 taken in cycle %0d, chunk 1 sent in %0d)", round,
+                     step_text, first == null ? -1 : first.beat_cycle[1], last_chunk));
+    end else if (idle != expected) begin
+      fail($sformatf("early_read_step round %0d: %0d idle D2H Data cycles after a %s, expected %0d with CTRL[31] %0d",
+                     round, idle, step_text, expected, reference.early_read_dis));
+    end
+    if (early_ready_low > 0 && kind != STEP_MEMORY) begin
+      fail($sformatf("early_read_step round %0d: d2h_dat_ready low in %0d cycles", round, early_ready_low));
+    end
+    $display("early_read_step round %0d: CTRL[31] %0d, %s, %0d idle cycles, expected %0d", round,
+             reference.early_read_dis, step_text, idle, expected);
+  endtask
+
+  task automatic test_early_read_step();
+    int idle;
+    int expected;
+    int set_idle;
+    int clear_idle;
+    bit formed;
+
+    power_up(16, 8);
+    set_pressure(100, 100, 100, 100, 100);
+    set_idle = 0;
+    clear_idle = 0;
+    for (int round = 0; round < 12; round++) begin
+      write_early_read_dis(round < 6);
+      early_step_round(round, round % 3, idle, expected, formed);
+      if (round < 6) begin
+        set_idle += idle;
+      end else begin
+        clear_idle += idle;
+      end
+    end
+
+    // the core reset clears the bit, and the early read is back
+    write_early_read_dis(1'b1);
+    core_reset_pulse(16);
+    wait_core_up(400);
+    wait_cycles(2);
+    set_pressure(100, 100, 100, 100, 100);
+    early_step_round(12, STEP_WRITEBACK, idle, expected, formed);
+    clear_idle += idle;
+    $display("FIGURE early_read_step_idle_bit_set %0d", set_idle);
+    $display("FIGURE early_read_step_idle_bit_clear %0d", clear_idle);
+    $display("early_read_step: %0d idle cycles with CTRL[31] set, %0d with it clear, %0d taken by the run's idle check as the early read turned off",
+             set_idle, clear_idle, dat_idle_counts[DAT_EARLY_OFF]);
+    final_checks();
+  endtask
+
+  // NAMED PATTERN
+  // A streamed pulled line alternates with a write-back line. Every pulled line is
+  // pulled first and its beats are held. Write-back line k is snooped in the second
+  // cycle after chunk 0 of write-back line k-2 is valid, and pulled line k's beat 0 is
+  // taken two cycles after that handshake, so it reaches the stage in the decision
+  // cycle of write-back line k and counts first. Both kinds of step then keep their
+  // places whether the line before took four D2H Data cycles or five.
+  localparam int PATTERN_SNOOP_AFTER = 2;   // from chunk 0 of write-back line k-2 valid
+  localparam int PATTERN_BEAT_AFTER  = 2;   // from the snoop's handshake
+
+  int pattern_expected [$];  // idle cycles the model gives each pair, -1 while unsure
+  int pattern_unsure = 0;    // pairs that met a CTRL write in flight
+
+  task automatic pattern_round(int round, int pairs, int change_after, output int permille, output int formed,
+                               output int wrong, output int idle_total);
+    line_t pulled[$];
+    line_t writeback[$];
+    snoop_record pulled_record[$];
+    int pulled_uqid[$];
+    int writeback_uqid[$];
+    longint snoop_plan[$];
+    longint chunk_valid[$];
+    bit beats_set[$];
+    int issued;
+    int order[$];
+    int waited;
+    longint start_cycle;
+    longint end_cycle;
+    int chunks;
+
+    early_lines(13000 + round * 64, pairs, pairs, 0, pulled, writeback);
+    dat_ready_percent = 100;
+    pulled_beat_delay = 1000000;
+    pulled_record.delete();
+    pulled_uqid.delete();
+    foreach (pulled[number]) begin
+      pulled_uqid.push_back(int'(queue_snoop(SNP_CUR, pulled[number])));
+    end
+    foreach (pulled[number]) begin
+      wait_pull_taken(pulled[number], 400);
+      pulled_record.push_back(record_of(pulled[number]));
+    end
+    wait_cycles(8);
+
+    if (change_after >= 0) begin
+      fork
+        begin
+          wait_cycles(change_after);
+          write_early_read_dis(!reference.early_read_dis);
+        end
+      join_none
+    end
+
+    early_watch_start();
+    pattern_expected.delete();
+    writeback_uqid.delete();
+    snoop_plan.delete();
+    chunk_valid.delete();
+    beats_set.delete();
+    for (int number = 0; number < pairs; number++) begin
+      snoop_plan.push_back(number == 0 ? core_cycle + 1 : (number == 1 ? core_cycle + 5 : -1));
+      chunk_valid.push_back(-1);
+      beats_set.push_back(0);
+      writeback_uqid.push_back(-1);
+      pattern_expected.push_back(-1);
+    end
+    issued = 0;
+    waited = 0;
+    while ((issued < pairs || !beats_set[pairs - 1]) && waited < 40 * pairs + 200) begin
+      @(core_tick);
+      waited++;
+      if (issued < pairs && snoop_plan[issued] >= 0 && core_cycle >= snoop_plan[issued]) begin
+        writeback_uqid[issued] = int'(queue_snoop(skid_snoop_opcode(issued), writeback[issued]));
+        issued++;
+      end
+      for (int number = 0; number < issued; number++) begin
+        if (!beats_set[number] && snoop_by_uqid.exists(writeback_uqid[number])) begin
+          release_pulled(pulled[number], snoop_by_uqid[writeback_uqid[number]].accept_cycle + PATTERN_BEAT_AFTER);
+          beats_set[number] = 1;
+        end
+      end
+      for (int number = 0; number < issued; number++) begin
+        if (chunk_valid[number] < 0 && early_valid.exists(writeback_uqid[number])) begin
+          chunk_valid[number] = early_valid[writeback_uqid[number]];
+          if (number + 2 < pairs) begin
+            snoop_plan[number + 2] = chunk_valid[number] + PATTERN_SNOOP_AFTER;
+          end
+        end
+      end
+      if (previous_out.d2h_dat_valid && previous_in.d2h_dat_ready && previous_out.d2h_dat_chunk) begin
+        foreach (pulled_uqid[number]) begin
+          if (pulled_uqid[number] == int'(previous_out.d2h_dat_uqid)) begin
+            pattern_expected[number] = reference.early_read_unsure ? -1 : reference.transition_idle(1'b1, 1'b1);
+          end
+        end
+      end
+    end
+    if (issued < pairs) begin
+      fail($sformatf("pattern round %0d: only %0d of %0d write-back snoops went out", round, issued, pairs));
+    end
+    pulled_beat_delay = 0;
+    foreach (pulled[number]) begin
+      if (!beats_set[number]) begin
+        release_pulled(pulled[number], core_cycle);
+      end
+    end
+    retire_lines(writeback, 0);
+    early_watch = 0;
+
+    // every beat in the pattern's order
+    order.delete();
+    for (int number = 0; number < pairs; number++) begin
+      order.push_back(pulled_uqid[number]);
+      order.push_back(writeback_uqid[number]);
+    end
+    check_beats(order, $sformatf("pattern round %0d", round));
+
+    // each pair: the pulled line streamed, right behind the last write-back line,
+    // and the idle cycles before its write-back line as the model gives them
+    formed = 0;
+    wrong = 0;
+    idle_total = 0;
+    for (int number = 0; number < pairs; number++) begin
+      longint pulled_first;
+      longint pulled_last;
+      longint writeback_first;
+      int idle;
+      bit streamed;
+      pulled_first = sent_cycle(pulled_uqid[number], 0);
+      pulled_last = sent_cycle(pulled_uqid[number], 1);
+      writeback_first = sent_cycle(writeback_uqid[number], 0);
+      streamed = pulled_last >= 0 && pulled_last <= pulled_record[number].beat_cycle[1] + 3 && pulled_last == pulled_first + 1;
+      if (number > 0) begin
+        streamed = streamed && pulled_first == sent_cycle(writeback_uqid[number - 1], 1) + 1;
+      end
+      idle = int'(writeback_first - pulled_last - 1);
+      if (!streamed) begin
+        continue;
+      end
+      formed++;
+      idle_total += idle;
+      pattern_unsure += pattern_expected[number] < 0;
+      if (pattern_expected[number] >= 0 ? idle != pattern_expected[number] : (idle < 0 || idle > 1)) begin
+        wrong++;
+        fail($sformatf("pattern round %0d pair %0d: %0d idle D2H Data cycles between the pulled line of UQID %0d and the write-back line of UQID %0d, expected %0d",
+                       round, number, idle, pulled_uqid[number], writeback_uqid[number], pattern_expected[number]));
+      end
+    end
+
+    // chunks per 1,000 cycles over whole pairs, from pulled line 2 to the last
+    start_cycle = sent_cycle(pulled_uqid[2], 0);
+    end_cycle = sent_cycle(pulled_uqid[pairs - 1], 0);
+    chunks = 0;
+    foreach (early_log_cycle[index]) begin
+      chunks += early_log_cycle[index] >= start_cycle && early_log_cycle[index] < end_cycle;
+    end
+    permille = end_cycle > start_cycle ? int'((longint'(chunks) * 1000) / (end_cycle - start_cycle)) : 0;
+    $display("pattern round %0d: %0d of %0d pairs streamed, %0d chunks in %0d cycles, %0d permille, %0d idle cycles, %0d pairs off the model",
+             round, formed, pairs, chunks, end_cycle - start_cycle, permille, idle_total, wrong);
+  endtask
+
+  task automatic test_early_read_pattern();
+    int permille;
+    int formed;
+    int wrong;
+    int idle;
+    int expected;
+    int pairs;
+
+    power_up(16, 8);
+    set_pressure(100, 100, 100, 100, 100);
+    pairs = 16;
+
+    // CTRL[31] set
+    write_early_read_dis(1'b1);
+    expected = reference.pattern_permille();
+    pattern_round(0, pairs, -1, permille, formed, wrong, idle);
+    $display("FIGURE dirty_rate_bit_set_permille %0d", permille);
+    if (formed < pairs) begin
+      fail($sformatf("named pattern with CTRL[31] set: only %0d of %0d pairs streamed", formed, pairs));
+    end
+    if (permille != expected) begin
+      fail($sformatf("named pattern with CTRL[31] set ran at %0d chunks per 1000 cycles, expected %0d", permille, expected));
+    end
+
+    // CTRL[31] clear
+    write_early_read_dis(1'b0);
+    expected = reference.pattern_permille();
+    pattern_round(1, pairs, -1, permille, formed, wrong, idle);
+    $display("FIGURE pattern_rate_bit_clear_permille %0d", permille);
+    if (formed < pairs) begin
+      fail($sformatf("named pattern with CTRL[31] clear: only %0d of %0d pairs streamed", formed, pairs));
+    end
+    if (permille != expected) begin
+      fail($sformatf("named pattern with CTRL[31] clear ran at %0d chunks per 1000 cycles, expected %0d", permille, expected));
+    end
+    final_checks();
+  endtask
+
+  // CHANGE MID-LINE
+  // The bit is written while lines wait behind a stalled link with both output entries
+  // full, with single-cycle openings that send one chunk of a line at a time, and then
+  // while the named pattern runs, at a different point of it in each round.
+  // A pulled line counts from the cycle after its beat 0, a write-back line from its
+  // decision, three cycles after its handshake here, and the pulled line goes first
+  // when both count from one cycle.
+  function automatic void add_in_line_order(ref int order[$], ref longint keys[$], snoop_record snoop);
+    longint key;
+    int place;
+    if (snoop == null) begin
+      return;
+    end
+    key = snoop.pull_kind == PULL_DATA ? 2 * (snoop.beat_cycle[0] + 1) : 2 * (snoop.accept_cycle + 3) + 1;
+    place = 0;
+    while (place < keys.size() && keys[place] < key) begin
+      place++;
+    end
+    order.insert(place, int'(snoop.uqid));
+    keys.insert(place, key);
+  endfunction
+
+  task automatic change_stalled_round(int round, output int openings, output int moves);
+    line_t pulled[$];
+    line_t writeback[$];
+    snoop_record lines[$];
+    int order[$];
+    longint keys[$];
+    bit moved;
+
+    early_lines(14000 + round * 16, 3, 3, 0, pulled, writeback);
+    dat_ready_percent = 0;
+    lines.delete();
+    for (int number = 0; number < 3; number++) begin
+      void'(queue_snoop(skid_snoop_opcode(round + number), writeback[number]));
+      wait_pull_taken(writeback[number], 200);
+      lines.push_back(record_of(writeback[number]));
+      void'(queue_snoop(number % 2 ? SNP_DATA : SNP_CUR, pulled[number]));
+      wait_pull_taken(pulled[number], 200);
+      lines.push_back(record_of(pulled[number]));
+      wait_cycles(4);
+    end
+    early_watch_start();
+    wait_cycles(20 + round);
+    if (!current_out.d2h_dat_valid) begin
+      fail("D2H Data not valid while lines wait behind a stalled link");
+    end
+
+    // the write lands while the link opens for single cycles
+    openings = 0;
+    moves = 0;
+    fork
+      write_early_read_dis(!reference.early_read_dis);
+      begin
+        for (int number = 0; number < 6; number++) begin
+          wait_cycles(1 + (round + number) % 4);
+          d2h_open_once(moved);
+          openings++;
+          moves += moved;
+        end
+      end
+    join
+    wait_cycles(round % 3);
+    dat_ready_percent = 100;
+    wait_snoops_done(3000);
+    wait_cycles(2);
+    early_watch = 0;
+    order.delete();
+    keys.delete();
+    foreach (lines[number]) begin
+      add_in_line_order(order, keys, lines[number]);
+    end
+    foreach (writeback[number]) begin
+      retire_entry(number, writeback[number], 1'b1);
+    end
+    check_beats(order, $sformatf("early_read_change stalled round %0d", round));
+  endtask
+
+  task automatic test_early_read_change();
+    int openings;
+    int permille;
+    int formed;
+    int wrong;
+    int idle;
+    int idle_all;
+    int formed_all;
+    int moves;
+    int openings_all;
+    int moves_all;
+
+    power_up(16, 8);
+    set_pressure(100, 100, 100, 100, 100);
+    openings_all = 0;
+    moves_all = 0;
+    for (int round = 0; round < 8; round++) begin
+      change_stalled_round(round, openings, moves);
+      openings_all += openings;
+      moves_all += moves;
+    end
+
+    // An opening that shows the next chunk at once had both output entries full.
+    $display("early_read_change: 8 stalled rounds, %0d single-cycle openings during the CTRL write, %0d with both output entries full",
+             openings_all, moves_all);
+    if (moves_all < 8) begin
+      fail($sformatf("both output entries full at only %0d of %0d openings during the CTRL write", moves_all, openings_all));
+    end
+    set_pressure(100, 100, 100, 100, 100);
+    idle_all = 0;
+    formed_all = 0;
+    for (int round = 0; round < 8; round++) begin
+      pattern_round(8 + round, 12, 4 + round * 3, permille, formed, wrong, idle);
+      idle_all += idle;
+      formed_all += formed;
+    end
+    $display("early_read_change: %0d streamed pairs over 8 rounds with a CTRL[31] write in flight, %0d idle cycles, %0d pairs while the bit could be either",
+             formed_all, idle_all, pattern_unsure);
+    if (pattern_unsure == 0) begin
+      fail("no streamed pair met the CTRL[31] write in flight");
+    end
+    write_early_read_dis(1'b0);
+    final_checks();
+  endtask
+
+  initial begin
+    wait (test_number == 23);
+    test_early_read_bit();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_number == 24);
+    test_early_read_step();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_number == 25);
+    test_early_read_pattern();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_number == 26);
+    test_early_read_change();
+    test_finished = 1;
+  end
diff -ruN a/tb/srg_ref_model.sv b/tb/srg_ref_model.sv
--- a/tb/srg_ref_model.sv
+++ b/tb/srg_ref_model.sv
@@ -154,6 +154,8 @@
 
     bit          parity_enable;
     bit          inject_enable;
+    bit          early_read_dis;     // CTRL[31]
+    bit          early_read_unsure;  // a CTRL write that may change it is in flight
     int          prb_depth;
     int          protocol_errors;
 
@@ -181,6 +183,8 @@
       end
       parity_enable = 1;
       inject_enable = 0;
+      early_read_dis = 0;
+      early_read_unsure = 0;
       protocol_errors = 0;
     endfunction
 
@@ -441,6 +445,33 @@
       return result;
     endfunction
 
+    // CONTROL REGISTER
+    // A CTRL write reaches the core through the crossing at no fixed phase, so from
+    // its address phase to its OKAY the bit may hold either value.
+    function void start_ctrl_write(logic [31:0] data);
+      if (data[31] != early_read_dis) begin
+        early_read_unsure = 1;
+      end
+    endfunction
+
+    function void apply_ctrl_write(logic [31:0] data);
+      early_read_dis = data[31];
+      early_read_unsure = 0;
+    endfunction
+
+    // D2H Data idle cycles, with the link ready, between the last chunk of one line
+    // and chunk 0 of the next. Only a pulled line streamed past the staging memory
+    // followed by a line that a memory can read takes one, and only with CTRL[31] set.
+    function int transition_idle(bit streamed, bit next_readable);
+      return (streamed && next_readable && early_read_dis) ? 1 : 0;
+    endfunction
+
+    // D2H Data chunks per 1,000 cycles of the pattern that alternates a streamed
+    // pulled line with a write-back line
+    function int pattern_permille();
+      return 4000 / (4 + transition_idle(1, 1));
+    endfunction
+
     function bit parity_error(logic [8:0] set, logic [2:0] way);
       return ^mirror[set][way];
     endfunction
diff -ruN a/tb/srg_tests.svh b/tb/srg_tests.svh
--- a/tb/srg_tests.svh
+++ b/tb/srg_tests.svh
@@ -282,6 +282,9 @@
     quiesce(6000);
     $display("FIGURE dirty_rate_permille %0d", permille);
     $display("dirty window: %0d chunks in %0d cycles", accepted, window);
+    if (permille < 1000) begin
+      fail($sformatf("dirty rate %0d per 1000 cycles with CTRL[31] clear, below one chunk per cycle", permille));
+    end
 
     final_checks();
   endtask
@@ -1192,8 +1195,12 @@
     expect_read(12'h3F0, 32'h0, '1, "unmapped read after write");
 
     // CTRL read and write
+    // The one locked expectation that changed: CTRL[31] (EARLY_READ_DIS) is now
+    // defined, so it reads back. It is cleared again at once, so that the rest of the
+    // run keeps the early read on as before.
     expect_write(REG_CTRL, 32'hFFFF_FFF8, "CTRL");
-    expect_read(REG_CTRL, 32'h0, '1, "CTRL unused bits");
+    expect_read(REG_CTRL, 32'h8000_0000, '1, "CTRL unused bits");
+    expect_write(REG_CTRL, 32'h0, "CTRL");
     expect_write(REG_CTRL, 32'h2, "CTRL");
     expect_read(REG_CTRL, 32'h2, '1, "CTRL");
     expect_write(REG_CTRL, 32'h3, "CTRL");
@@ -2401,6 +2408,10 @@
       "d2h_stall":               return 20;
       "hold_handshake":          return 21;
       "pulled_behind_writeback": return 22;
+      "early_read_bit":          return 23;
+      "early_read_step":         return 24;
+      "early_read_pattern":      return 25;
+      "early_read_change":       return 26;
       default:                   return 0;
     endcase
   endfunction
