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
  output logic         evict_held,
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

  logic         skid_valid;
  logic         skid_kind;
  logic [4:0]   skid_index;
  logic         skid_beat;
  logic [255:0] skid_data;

  logic         d2h_valid_q;
  logic [11:0]  d2h_uqid_q;
  logic         d2h_chunk_q;
  logic [255:0] d2h_data_q;
  logic         d2h_staging_q;              // register holds a staging line
  logic [4:0]   d2h_slot_q;

  logic         cdat_ready_q;

  logic [31:0]  slot_busy;
  logic [1:0]   slot_written [32];
  logic [11:0]  slot_uqid [32];

  logic [255:0] staging_rdata;
  logic [255:0] writeback_rdata;

  // DATA RETURN TRANSFER
  logic cdat_take;
  logic cdat_pulled;
  logic cdat_evict;

  assign cdat_take   = cdat_valid && cdat_ready;
  assign cdat_pulled = cdat_take && (cdat_kind == SOURCE_STAGING);
  assign cdat_evict  = cdat_take && (cdat_kind == SOURCE_WRITEBACK);

  // FETCH OF THE CURRENT LINE
  // A beat goes straight to the D2H register only when no macro read is ahead of it,
  // so the beats leave in fetch order.
  logic d2h_free;
  logic read_load;
  logic read_free;
  logic direct_free;
  logic line_written;
  logic skid_match;
  logic cdat_match;
  logic fetch_read;
  logic fetch_skid;
  logic fetch_cdat;
  logic fetch_done;
  logic line_finish;

  assign d2h_free    = !d2h_valid_q || d2h_dat_ready;
  assign read_load   = read_valid && d2h_free;
  assign read_free   = !read_valid || read_load;
  assign direct_free = d2h_free && !read_valid;

  assign line_written = slot_written[line_index][line_beat];
  assign skid_match   = skid_valid && (skid_kind == SOURCE_STAGING) && (skid_index == line_index) && (skid_beat == line_beat);
  assign cdat_match   = cdat_pulled && (cdat_index == line_index) && (cdat_beat == line_beat);

  assign fetch_read  = line_valid && read_free && ((line_source == SOURCE_WRITEBACK) || line_written);
  assign fetch_skid  = line_valid && (line_source == SOURCE_STAGING) && !line_written && skid_match && direct_free;
  assign fetch_cdat  = line_valid && (line_source == SOURCE_STAGING) && !line_written && !skid_match && cdat_match && direct_free;
  assign fetch_done  = fetch_read || fetch_skid || fetch_cdat;
  assign line_finish = fetch_done && line_beat;

  // LINE ORDER
  // Lines leave in the order they became ready: a write-back line when the pipeline
  // asks for it, a pulled line when its beat 0 arrives. A pulled line that arrives
  // while nothing else waits skips the queue and may go straight to D2H Data.
  logic         order_empty;
  logic         order_head;
  logic         line_take;
  logic         bypass_start;
  logic         bypass_load;
  logic         direct_cdat;
  logic         push_pulled;
  logic         push_writeback;
  logic [4:0]   pending_slot_head;
  logic [4:0]   writeback_head_index;
  logic [11:0]  writeback_head_uqid;

  assign line_take    = (!line_valid || line_finish) && !order_empty;
  assign bypass_start = !line_valid && order_empty && cdat_pulled && !cdat_beat;
  assign bypass_load  = bypass_start && direct_free;
  assign direct_cdat  = fetch_cdat || bypass_load;

  assign push_pulled    = cdat_pulled && !cdat_beat && !bypass_start;
  assign push_writeback = wbb_read;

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
      line_beat   <= 1'b0;
      if (order_head == SOURCE_WRITEBACK) begin
        line_index <= writeback_head_index;
        line_uqid  <= writeback_head_uqid;
      end else begin
        line_index <= pending_slot_head;
        line_uqid  <= slot_uqid[pending_slot_head];
      end
    end else if (bypass_start) begin
      line_source <= SOURCE_STAGING;
      line_index  <= cdat_index;
      line_uqid   <= slot_uqid[cdat_index];
      line_beat   <= bypass_load;
    end else if (fetch_done) begin
      line_beat <= 1'b1;
    end
  end

  // MACRO READ STAGE
  // The macro output holds its row until the next read, so it serves as the stage
  // register and a new read waits until the D2H register takes the old one.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fetch_read || (read_valid && !read_load);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_read) begin
      read_source <= line_source;
      read_index  <= line_index;
      read_beat   <= line_beat;
      read_uqid   <= line_uqid;
    end
  end

  // MACRO PORT ARBITRATION
  // Reads win both macros. The skid register writes before a new beat, and a beat
  // that finds its macro busy goes to the skid register. A skid beat that the current
  // line needs next stays there and goes straight to D2H Data, because a staging write
  // and read would cost the port two cycles.
  logic staging_read;
  logic skid_to_staging;
  logic cdat_to_staging;
  logic writeback_read;
  logic skid_to_writeback;
  logic cdat_to_writeback;
  logic cdat_to_skid;
  logic skid_leave;

  assign staging_read    = fetch_read && (line_source == SOURCE_STAGING);
  assign skid_to_staging = skid_valid && (skid_kind == SOURCE_STAGING) && !staging_read && !skid_match;
  assign cdat_to_staging = cdat_pulled && !direct_cdat && !staging_read && !skid_to_staging;

  assign writeback_read    = fetch_read && (line_source == SOURCE_WRITEBACK);
  assign skid_to_writeback = skid_valid && (skid_kind == SOURCE_WRITEBACK) && !writeback_read;
  assign cdat_to_writeback = cdat_evict && !writeback_read && !skid_to_writeback;

  assign cdat_to_skid = cdat_take && !direct_cdat && !cdat_to_staging && !cdat_to_writeback;
  assign skid_leave   = fetch_skid || skid_to_staging || skid_to_writeback;

  // STAGING MACRO
  logic         staging_ce;
  logic [5:0]   staging_addr;
  logic [255:0] staging_wdata;

  assign staging_ce    = staging_read || skid_to_staging || cdat_to_staging;
  assign staging_wdata = skid_to_staging ? skid_data : cdat_data;

  always_comb begin
    if (staging_read) begin
      staging_addr = {line_index, line_beat};
    end else if (skid_to_staging) begin
      staging_addr = {skid_index, skid_beat};
    end else begin
      staging_addr = {cdat_index, cdat_beat};
    end
  end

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
  logic [255:0] writeback_wdata;

  assign writeback_ce    = writeback_read || skid_to_writeback || cdat_to_writeback;
  assign writeback_wdata = skid_to_writeback ? skid_data : cdat_data;

  always_comb begin
    if (writeback_read) begin
      writeback_addr = {line_index, line_beat};
    end else if (skid_to_writeback) begin
      writeback_addr = {skid_index, skid_beat};
    end else begin
      writeback_addr = {cdat_index, cdat_beat};
    end
  end

  srg_sram_64x256 u_writeback (
    .clk   (clk),
    .ce    (writeback_ce),
    .we    (!writeback_read),
    .addr  (writeback_addr),
    .wdata (writeback_wdata),
    .rdata (writeback_rdata)
  );

  // SKID REGISTER
  // cdat_ready is low whenever the skid register is full, so a beat that is taken
  // always finds it empty.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= cdat_to_skid || (skid_valid && !skid_leave);
    end
  end

  always_ff @(posedge clk) begin
    if (cdat_to_skid) begin
      skid_kind  <= cdat_kind;
      skid_index <= cdat_index;
      skid_beat  <= cdat_beat;
      skid_data  <= cdat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cdat_ready_q <= 1'b0;
    end else begin
      cdat_ready_q <= ports_open && !(cdat_to_skid || (skid_valid && !skid_leave));
    end
  end

  assign cdat_ready = cdat_ready_q && !rst;

  // D2H DATA REGISTER
  logic d2h_load;

  assign d2h_load = read_load || fetch_skid || direct_cdat;

  always_ff @(posedge clk) begin
    if (rst) begin
      d2h_valid_q <= 1'b0;
    end else begin
      d2h_valid_q <= d2h_load || (d2h_valid_q && !d2h_dat_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      d2h_data_q    <= (read_source == SOURCE_WRITEBACK) ? writeback_rdata : staging_rdata;
      d2h_uqid_q    <= read_uqid;
      d2h_chunk_q   <= read_beat;
      d2h_staging_q <= read_source == SOURCE_STAGING;
      d2h_slot_q    <= read_index;
    end else if (fetch_skid) begin
      d2h_data_q    <= skid_data;
      d2h_uqid_q    <= line_uqid;
      d2h_chunk_q   <= skid_beat;
      d2h_staging_q <= 1'b1;
      d2h_slot_q    <= skid_index;
    end else if (direct_cdat) begin
      d2h_data_q    <= cdat_data;
      d2h_uqid_q    <= slot_uqid[cdat_index];
      d2h_chunk_q   <= cdat_beat;
      d2h_staging_q <= 1'b1;
      d2h_slot_q    <= cdat_index;
    end
  end

  assign d2h_dat_valid = d2h_valid_q;
  assign d2h_dat_uqid  = d2h_uqid_q;
  assign d2h_dat_chunk = d2h_chunk_q;
  assign d2h_dat_data  = d2h_data_q;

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
      pending_slot[pending_write_ptr] <= cdat_index;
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
  logic       slot_free;
  logic [4:0] slot_free_index;
  logic       staging_write;
  logic [4:0] staging_write_slot;
  logic       staging_write_beat;

  assign slot_free       = d2h_valid_q && d2h_dat_ready && d2h_staging_q && d2h_chunk_q;
  assign slot_free_index = d2h_slot_q;

  assign staging_write      = skid_to_staging || cdat_to_staging;
  assign staging_write_slot = skid_to_staging ? skid_index : cdat_index;
  assign staging_write_beat = skid_to_staging ? skid_beat : cdat_beat;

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
      evict_beat_q <= skid_to_writeback || cdat_to_writeback;
      rows_read_q  <= writeback_read && line_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_to_writeback || cdat_to_writeback) begin
      evict_beat_index_q <= skid_to_writeback ? skid_index : cdat_index;
      evict_beat_num_q   <= skid_to_writeback ? skid_beat : cdat_beat;
    end
    if (writeback_read) begin
      rows_read_index_q <= line_index;
    end
  end

  assign evict_beat          = evict_beat_q;
  assign evict_beat_index    = evict_beat_index_q;
  assign evict_beat_num      = evict_beat_num_q;
  assign wbb_rows_read       = rows_read_q;
  assign wbb_rows_read_index = rows_read_index_q;

  // An eviction beat in the skid register reaches the WBB copy only after it is
  // written, so WBB changes wait for it.
  assign evict_held = skid_valid && (skid_kind == SOURCE_WRITEBACK);

endmodule
