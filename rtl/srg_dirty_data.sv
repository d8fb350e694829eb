// Dirty line data from the write-back and staging memories to D2H Data.

module srg_dirty_data (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // staging slots
  output logic         slot_avail,
  output logic [4:0]   slot_index,
  input  logic         slot_alloc,
  input  logic [11:0]  slot_alloc_uqid,
  // lines from the write-back macro
  output logic         wbb_read_ready,
  input  logic         wbb_read,
  input  logic [4:0]   wbb_read_index,
  input  logic [11:0]  wbb_read_uqid,
  // eviction data and pin release, to the WBB copy
  output logic         evict_beat,
  output logic [4:0]   evict_beat_index,
  output logic         evict_beat_num,
  output logic         wbb_rows_read,
  output logic [4:0]   wbb_rows_read_index,
  output logic         evict_hold,
  // data return port
  input  logic         cdat_valid,
  output logic         cdat_ready,
  input  logic         cdat_kind,
  input  logic [4:0]   cdat_index,
  input  logic         cdat_beat,
  input  logic [255:0] cdat_data,
  // D2H Data port
  output logic         d2h_dat_valid,
  input  logic         d2h_dat_ready,
  output logic [11:0]  d2h_dat_uqid,
  output logic         d2h_dat_chunk,
  output logic [255:0] d2h_dat_data,
  input  logic         ports_open
);

  localparam logic SOURCE_STAGING   = 1'b0;  // same code as cdat_kind
  localparam logic SOURCE_WRITEBACK = 1'b1;

  // STATE
  logic         line_valid;                 // line being fetched for D2H Data
  logic         line_source;
  logic [4:0]   line_index;
  logic [11:0]  line_uqid;
  logic         line_beat;                  // next beat to fetch

  logic         read_valid;                 // beat waiting on a macro output
  logic         read_source;
  logic [4:0]   read_index;
  logic         read_beat;
  logic [11:0]  read_uqid;

  logic         stage_valid;
  logic         stage_first;
  logic         stage_kind;
  logic [4:0]   stage_index;
  logic         stage_beat;
  logic [255:0] stage_data;

  logic         skid_valid;
  logic         skid_kind;
  logic [4:0]   skid_index;
  logic         skid_beat;
  logic [255:0] skid_data;

  logic [1:0]   output_count;

  logic [31:0]  slot_busy;
  logic [1:0]   slot_written [32];
  logic [11:0]  slot_uqid [32];

  logic [255:0] staging_rdata;
  logic [255:0] writeback_rdata;

  // BEATS IN THE STAGE
  // A beat that waits in the stage counts for line order only in its first cycle.
  logic stage_pulled;
  logic stage_arrive;

  assign stage_pulled = stage_valid && (stage_kind == SOURCE_STAGING);
  assign stage_arrive = stage_pulled && stage_first;

  // FETCH OF THE CURRENT LINE
  // Room in the D2H Data output is counted from registers alone, so d2h_dat_ready
  // reaches no memory input. The macro output is the third place: a read needs one
  // free place among the two entries and the output, and a direct beat needs a free
  // entry and no read ahead of it, so the beats leave in fetch order.
  logic output_sent;
  logic read_load;
  logic read_room;
  logic direct_free;
  logic line_written;
  logic skid_match;
  logic stage_match;
  logic fetch_read;
  logic fetch_skid;
  logic fetch_stage;
  logic fetch_done;
  logic line_finish;

  assign output_sent = d2h_dat_valid && d2h_dat_ready;
  assign read_load   = read_valid && ((output_count != 2'd2) || output_sent);
  assign read_room   = !((output_count == 2'd2) && read_valid);
  assign direct_free = !read_valid && (output_count != 2'd2);

  assign line_written = slot_written[line_index][line_beat];
  assign skid_match   = skid_valid && (skid_kind == SOURCE_STAGING) && (line_source == SOURCE_STAGING)
                     && (skid_index == line_index) && (skid_beat == line_beat);
  assign stage_match  = stage_pulled && (stage_index == line_index) && (stage_beat == line_beat);

  assign fetch_read  = line_valid && read_room && ((line_source == SOURCE_WRITEBACK) || line_written);
  assign fetch_skid  = line_valid && (line_source == SOURCE_STAGING) && !line_written && skid_match && direct_free;
  assign fetch_stage = line_valid && (line_source == SOURCE_STAGING) && !line_written && !skid_match && stage_match && direct_free;
  assign fetch_done  = fetch_read || fetch_skid || fetch_stage;
  assign line_finish = fetch_done && line_beat;

  // LINE ORDER
  // Lines leave in the order they became ready: a write-back line when the pipeline
  // asks for it, a pulled line when its beat 0 reaches the stage. A pulled line that
  // arrives while nothing else waits skips the queue, also in the cycle in which the
  // line ahead fetches its last chunk, and may go straight to D2H Data when no line
  // was being fetched.
  logic         order_empty;
  logic         order_head;
  logic         line_take;
  logic         bypass_start;
  logic         bypass_load;
  logic         direct_stage;
  logic         push_pulled;
  logic         push_writeback;
  logic [4:0]   pending_slot_head;
  logic [4:0]   writeback_head_index;
  logic [11:0]  writeback_head_uqid;

  assign line_take    = (!line_valid || line_finish) && !order_empty;
  assign bypass_start = (!line_valid || line_finish) && order_empty && stage_arrive && !stage_beat;
  assign bypass_load  = bypass_start && !line_valid && direct_free;
  assign direct_stage = fetch_stage || bypass_load;

  assign push_pulled    = stage_arrive && !stage_beat && !bypass_start;
  assign push_writeback = wbb_read;

  // EARLY READ OF THE NEXT LINE
  // When the current line's last chunk goes to D2H Data from the skid register or the
  // stage, the memories are free, and the next line in order reads its chunk 0 in the
  // same cycle. A cycle later, D2H Data would be idle for a cycle.
  logic        early_read;
  logic [4:0]  head_index;
  logic [11:0] head_uqid;
  logic        head_readable;

  assign head_index    = (order_head == SOURCE_WRITEBACK) ? writeback_head_index : pending_slot_head;
  assign head_uqid     = (order_head == SOURCE_WRITEBACK) ? writeback_head_uqid : slot_uqid[pending_slot_head];
  assign head_readable = (order_head == SOURCE_WRITEBACK) || slot_written[pending_slot_head][0];
  assign early_read    = line_finish && !fetch_read && line_take && head_readable;

  // A pulled beat of the current line, or beat 0 of a line that starts now, that
  // cannot go to D2H Data this cycle stays out of the staging memory while a read
  // could still take place, because its write and read would leave D2H Data idle
  // for a cycle. It waits in the skid register or the stage instead. With both
  // output entries and the memory output full it goes to its slot.
  logic stage_for_line;
  logic stage_keep;

  assign stage_for_line = line_valid && (line_source == SOURCE_STAGING) && (stage_index == line_index) && !line_finish;
  assign stage_keep     = stage_pulled && !direct_stage && read_room && (stage_for_line || bypass_start);

  // The skid register's beat for the line waits on the same terms, so cdat_ready
  // waits on a stalled link only while the memory output is free.
  logic skid_keep;

  assign skid_keep = skid_match && read_room;

  // CURRENT LINE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= line_take || bypass_start || (line_valid && !line_finish);
    end
  end

  always_ff @(posedge clk) begin
    if (line_take) begin
      line_source <= order_head;
      line_beat   <= early_read;
      line_index  <= head_index;
      line_uqid   <= head_uqid;
    end else if (bypass_start) begin
      line_source <= SOURCE_STAGING;
      line_index  <= stage_index;
      line_uqid   <= slot_uqid[stage_index];
      line_beat   <= bypass_load;
    end else if (fetch_done) begin
      line_beat <= 1'b1;
    end
  end

  // MACRO READ STAGE
  // The macro output holds its row until the next read, so it serves as the read
  // stage register and a new read waits until the output entries take the old one.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fetch_read || early_read || (read_valid && !read_load);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_read) begin
      read_source <= line_source;
      read_index  <= line_index;
      read_beat   <= line_beat;
      read_uqid   <= line_uqid;
    end else if (early_read) begin
      read_source <= order_head;
      read_index  <= head_index;
      read_beat   <= 1'b0;
      read_uqid   <= head_uqid;
    end
  end

  // INPUT STAGE AND SKID REGISTER
  logic         staging_read;
  logic         writeback_read;
  logic         staging_write;
  logic [5:0]   staging_write_addr;
  logic [255:0] staging_wdata;
  logic         writeback_write;
  logic [5:0]   writeback_write_addr;
  logic [255:0] writeback_wdata;

  logic [5:0]   read_addr;
  logic         writeback_line_read;

  assign staging_read   = (fetch_read && (line_source == SOURCE_STAGING)) || (early_read && (order_head == SOURCE_STAGING));
  assign writeback_read = (fetch_read && (line_source == SOURCE_WRITEBACK)) || (early_read && (order_head == SOURCE_WRITEBACK));
  assign read_addr      = fetch_read ? {line_index, line_beat} : {head_index, 1'b0};

  assign writeback_line_read = fetch_read && (line_source == SOURCE_WRITEBACK);

  srg_data_return u_return (
    .clk                  (clk),
    .rst                  (rst),
    .ports_open           (ports_open),
    .cdat_valid           (cdat_valid),
    .cdat_ready           (cdat_ready),
    .cdat_kind            (cdat_kind),
    .cdat_index           (cdat_index),
    .cdat_beat            (cdat_beat),
    .cdat_data            (cdat_data),
    .stage_valid          (stage_valid),
    .stage_first          (stage_first),
    .stage_kind           (stage_kind),
    .stage_index          (stage_index),
    .stage_beat           (stage_beat),
    .stage_data           (stage_data),
    .skid_valid           (skid_valid),
    .skid_kind            (skid_kind),
    .skid_index           (skid_index),
    .skid_beat            (skid_beat),
    .skid_data            (skid_data),
    .staging_read         (staging_read),
    .writeback_read       (writeback_read),
    .skid_keep            (skid_keep),
    .skid_direct          (fetch_skid),
    .stage_direct         (direct_stage),
    .stage_keep           (stage_keep),
    .staging_write        (staging_write),
    .staging_write_addr   (staging_write_addr),
    .staging_wdata        (staging_wdata),
    .writeback_write      (writeback_write),
    .writeback_write_addr (writeback_write_addr),
    .writeback_wdata      (writeback_wdata),
    .evict_hold           (evict_hold)
  );

  // STAGING MACRO
  logic         staging_ce;
  logic [5:0]   staging_addr;

  assign staging_ce   = staging_read || staging_write;
  assign staging_addr = staging_read ? read_addr : staging_write_addr;

  srg_sram_64x256 u_staging (
    .clk   (clk),
    .ce    (staging_ce),
    .we    (!staging_read),
    .addr  (staging_addr),
    .wdata (staging_wdata),
    .rdata (staging_rdata)
  );

  // WRITE-BACK MACRO
  logic         writeback_ce;
  logic [5:0]   writeback_addr;

  assign writeback_ce   = writeback_read || writeback_write;
  assign writeback_addr = writeback_read ? read_addr : writeback_write_addr;

  srg_sram_64x256 u_writeback (
    .clk   (clk),
    .ce    (writeback_ce),
    .we    (!writeback_read),
    .addr  (writeback_addr),
    .wdata (writeback_wdata),
    .rdata (writeback_rdata)
  );

  // D2H DATA OUTPUT
  logic         output_load;
  logic [255:0] output_data;
  logic [11:0]  output_uqid;
  logic         output_chunk;
  logic         output_staging;
  logic [4:0]   output_slot;
  logic         slot_free;
  logic [4:0]   slot_free_index;

  assign output_load = read_load || fetch_skid || direct_stage;

  always_comb begin
    if (read_load) begin
      output_data    = (read_source == SOURCE_WRITEBACK) ? writeback_rdata : staging_rdata;
      output_uqid    = read_uqid;
      output_chunk   = read_beat;
      output_staging = read_source == SOURCE_STAGING;
      output_slot    = read_index;
    end else if (fetch_skid) begin
      output_data    = skid_data;
      output_uqid    = line_uqid;
      output_chunk   = skid_beat;
      output_staging = 1'b1;
      output_slot    = skid_index;
    end else begin
      output_data    = stage_data;
      output_uqid    = slot_uqid[stage_index];
      output_chunk   = stage_beat;
      output_staging = 1'b1;
      output_slot    = stage_index;
    end
  end

  srg_d2h_output u_output (
    .clk             (clk),
    .rst             (rst),
    .load            (output_load),
    .load_data       (output_data),
    .load_uqid       (output_uqid),
    .load_chunk      (output_chunk),
    .load_staging    (output_staging),
    .load_slot       (output_slot),
    .count           (output_count),
    .d2h_dat_valid   (d2h_dat_valid),
    .d2h_dat_ready   (d2h_dat_ready),
    .d2h_dat_uqid    (d2h_dat_uqid),
    .d2h_dat_chunk   (d2h_dat_chunk),
    .d2h_dat_data    (d2h_dat_data),
    .slot_free       (slot_free),
    .slot_free_index (slot_free_index)
  );

  // ORDER QUEUE
  // One source bit per waiting line. A pulled line and a write-back line that
  // become ready in the same cycle are both written, the pulled line first. At most
  // 32 pulled and 4 write-back lines wait, so the 64 entries never fill.
  logic       order_kind [64];
  logic [5:0] order_write_ptr;
  logic [5:0] order_read_ptr;
  logic [5:0] order_second_ptr;

  assign order_empty      = order_write_ptr == order_read_ptr;
  assign order_head       = order_kind[order_read_ptr];
  assign order_second_ptr = order_write_ptr + {5'd0, push_pulled};

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write_ptr <= '0;
      order_read_ptr  <= '0;
    end else begin
      order_write_ptr <= order_second_ptr + {5'd0, push_writeback};
      if (line_take) begin
        order_read_ptr <= order_read_ptr + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_pulled) begin
      order_kind[order_write_ptr] <= SOURCE_STAGING;
    end
    if (push_writeback) begin
      order_kind[order_second_ptr] <= SOURCE_WRITEBACK;
    end
  end

  // PULLED LINE QUEUE
  // Holds every queued slot, at most 32, so the 5-bit pointers never meet when full
  // because the order queue decides when it is read.
  logic [4:0] pending_slot [32];
  logic [4:0] pending_write_ptr;
  logic [4:0] pending_read_ptr;
  logic       pending_pop;

  assign pending_pop       = line_take && (order_head == SOURCE_STAGING);
  assign pending_slot_head = pending_slot[pending_read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_write_ptr <= '0;
      pending_read_ptr  <= '0;
    end else begin
      if (push_pulled) begin
        pending_write_ptr <= pending_write_ptr + 5'd1;
      end
      if (pending_pop) begin
        pending_read_ptr <= pending_read_ptr + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_pulled) begin
      pending_slot[pending_write_ptr] <= stage_index;
    end
  end

  // WRITE-BACK LINE QUEUE
  // wbb_read_ready promises room for a request in this cycle and in the next, so
  // the pipeline may decide on it one cycle before it asks.
  logic [4:0]  writeback_queue_index [4];
  logic [11:0] writeback_queue_uqid [4];
  logic [1:0]  writeback_write_ptr;
  logic [1:0]  writeback_read_ptr;
  logic [2:0]  writeback_count;
  logic [2:0]  writeback_count_next;
  logic        writeback_pop;
  logic        wbb_read_ready_q;

  assign writeback_pop        = line_take && (order_head == SOURCE_WRITEBACK);
  assign writeback_head_index = writeback_queue_index[writeback_read_ptr];
  assign writeback_head_uqid  = writeback_queue_uqid[writeback_read_ptr];
  assign writeback_count_next = writeback_count + {2'd0, push_writeback} - {2'd0, writeback_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_write_ptr <= '0;
      writeback_read_ptr  <= '0;
      writeback_count     <= '0;
      wbb_read_ready_q    <= 1'b0;
    end else begin
      if (push_writeback) begin
        writeback_write_ptr <= writeback_write_ptr + 2'd1;
      end
      if (writeback_pop) begin
        writeback_read_ptr <= writeback_read_ptr + 2'd1;
      end
      writeback_count  <= writeback_count_next;
      wbb_read_ready_q <= writeback_count_next <= 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (push_writeback) begin
      writeback_queue_index[writeback_write_ptr] <= wbb_read_index;
      writeback_queue_uqid[writeback_write_ptr]  <= wbb_read_uqid;
    end
  end

  assign wbb_read_ready = wbb_read_ready_q;

  // SLOT TABLE
  // A slot is freed when its chunk 1 leaves on D2H Data.
  logic [4:0] staging_write_slot;
  logic       staging_write_beat;

  assign staging_write_slot = staging_write_addr[5:1];
  assign staging_write_beat = staging_write_addr[0];

  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    logic        alloc_hit;
    logic        free_hit;
    logic        write_hit;
    logic        slot_clk;
    logic        busy;
    logic [1:0]  written;
    logic [11:0] uqid;

    assign alloc_hit = slot_alloc && (slot_index == slot);
    assign free_hit  = slot_free && (slot_free_index == slot);
    assign write_hit = staging_write && (staging_write_slot == slot);

    srg_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_hit || free_hit || write_hit || rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        busy    <= 1'b0;
        written <= 2'b00;
      end else if (alloc_hit) begin
        busy    <= 1'b1;
        written <= 2'b00;
      end else begin
        if (free_hit) begin
          busy <= 1'b0;
        end
        if (write_hit) begin
          written[staging_write_beat] <= 1'b1;
        end
      end
    end

    always_ff @(posedge slot_clk) begin
      if (alloc_hit) begin
        uqid <= slot_alloc_uqid;
      end
    end

    assign slot_busy[slot]    = busy;
    assign slot_written[slot] = written;
    assign slot_uqid[slot]    = uqid;
  end

  // FREE SLOT SEARCH
  // The lowest free slot is offered. A slot freed in this cycle is offered from the
  // next one, which keeps the D2H ready input off this path.
  logic [31:0] slot_taken;
  logic        slot_avail_next;
  logic [4:0]  slot_index_next;
  logic        slot_avail_q;
  logic [4:0]  slot_index_q;

  always_comb begin
    slot_taken = slot_busy;
    if (slot_alloc) begin
      slot_taken[slot_index] = 1'b1;
    end
  end

  always_comb begin
    slot_avail_next = 1'b0;
    slot_index_next = '0;
    for (int i = 31; i >= 0; i--) begin
      if (!slot_taken[i]) begin
        slot_avail_next = 1'b1;
        slot_index_next = i[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_avail_q <= 1'b0;
      slot_index_q <= '0;
    end else begin
      slot_avail_q <= slot_avail_next;
      slot_index_q <= slot_index_next;
    end
  end

  assign slot_avail = slot_avail_q;
  assign slot_index = slot_index_q;

  // EVENTS TO THE WBB COPY
  // Rows are reported one cycle after their macro access, so the WBB copy never runs
  // ahead of the macro.
  logic       evict_beat_q;
  logic [4:0] evict_beat_index_q;
  logic       evict_beat_num_q;
  logic       rows_read_q;
  logic [4:0] rows_read_index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_beat_q <= 1'b0;
      rows_read_q  <= 1'b0;
    end else begin
      evict_beat_q <= writeback_write;
      rows_read_q  <= writeback_line_read && line_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_write) begin
      evict_beat_index_q <= writeback_write_addr[5:1];
      evict_beat_num_q   <= writeback_write_addr[0];
    end
    if (writeback_line_read) begin
      rows_read_index_q <= line_index;
    end
  end

  assign evict_beat          = evict_beat_q;
  assign evict_beat_index    = evict_beat_index_q;
  assign evict_beat_num      = evict_beat_num_q;
  assign wbb_rows_read       = rows_read_q;
  assign wbb_rows_read_index = rows_read_index_q;

endmodule
