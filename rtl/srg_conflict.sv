// Copies of the pending-request and write-back buffers, matched against every snoop.

module srg_conflict #(
  parameter int PRB_DEPTH = 40
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ports_open,
  // pending-request port
  input  logic        prb_valid,
  output logic        prb_ready,
  input  logic        prb_op,
  input  logic [5:0]  prb_index,
  input  logic [39:0] prb_addr,
  // write-back port
  input  logic        wbb_valid,
  output logic        wbb_ready,
  input  logic        wbb_op,
  input  logic [4:0]  wbb_index,
  input  logic [39:0] wbb_addr,
  input  logic        wbb_dirty,
  // H2D Rsp monitor
  input  logic        h2d_rsp_valid,
  input  logic [3:0]  h2d_rsp_opcode,
  input  logic [3:0]  h2d_rsp_state,
  input  logic [11:0] h2d_rsp_cqid,
  // eviction beats and row reads from the data path
  input  logic        evict_beat,
  input  logic [4:0]  evict_beat_index,
  input  logic        evict_beat_num,
  input  logic        wbb_rows_read,
  input  logic [4:0]  wbb_rows_read_index,
  input  logic        evict_hold,
  // snoop address at issue and at decision
  input  logic [39:0] issue_addr,
  input  logic [39:0] decide_addr,
  // matches at decision
  output logic        prb_match,
  output logic        prb_go_match,
  output logic [5:0]  prb_go_index,
  output logic        wbb_match,
  output logic        wbb_live_match,
  output logic        wbb_dead_match,
  output logic [4:0]  wbb_live_index,
  output logic        wbb_live_complete,
  output logic        wbb_live_busy,
  output logic        conflict_stale,
  // taken entries and their notices
  input  logic        take,
  input  logic [4:0]  take_index,
  input  logic        notice_done,
  input  logic [4:0]  notice_index,
  input  logic        pull_handshake,
  input  logic        hold_next,
  // park release state
  output logic [63:0] prb_go,
  output logic [31:0] wbb_waiting,
  output logic        proto_error
);

  localparam int WBB_DEPTH = 32;

  // The snoop address fans out to every entry in one cycle. Each group of at most
  // 16 entries gets its own copy of the snoop register to keep that tree shallow,
  // and keep stops synthesis from merging the copies.
  localparam int PRB_GROUPS = (PRB_DEPTH + 15) / 16;
  localparam int WBB_GROUPS = 2;
  localparam logic [5:0] PRB_LAST = 6'(PRB_DEPTH - 1);

  localparam logic [3:0] RSP_GO                = 4'b0100;
  localparam logic [3:0] RSP_GO_WRITEPULL      = 4'b0101;
  localparam logic [3:0] RSP_GO_WRITEPULL_DROP = 4'b1000;
  localparam logic [3:0] RSP_FAST_GO_WRITEPULL = 4'b1101;
  localparam logic [3:0] RSP_GO_ERR_WRITEPULL  = 4'b1111;

  localparam logic [3:0] GO_STATE_S = 4'b0001;
  localparam logic [3:0] GO_STATE_E = 4'b0010;
  localparam logic [3:0] GO_STATE_M = 4'b0110;

  localparam logic OP_ALLOCATE = 1'b0;
  localparam logic OP_FREE     = 1'b1;

  // H2D RSP DECODE
  logic rsp_take;
  logic rsp_go_opcode;
  logic rsp_fill_state;
  logic rsp_prb_cqid;
  logic rsp_wbb_cqid;
  logic rsp_go;
  logic rsp_pulled;

  assign rsp_take       = h2d_rsp_valid && ports_open;
  assign rsp_fill_state = (h2d_rsp_state == GO_STATE_S) || (h2d_rsp_state == GO_STATE_E) || (h2d_rsp_state == GO_STATE_M);
  assign rsp_prb_cqid   = (h2d_rsp_cqid[11:6] == 6'd0) && (h2d_rsp_cqid[5:0] <= PRB_LAST);
  assign rsp_wbb_cqid   = h2d_rsp_cqid[11:5] == 7'b0000010;

  assign rsp_go_opcode = (h2d_rsp_opcode == RSP_GO)
                      || (h2d_rsp_opcode == RSP_GO_WRITEPULL)
                      || (h2d_rsp_opcode == RSP_GO_WRITEPULL_DROP)
                      || (h2d_rsp_opcode == RSP_FAST_GO_WRITEPULL)
                      || (h2d_rsp_opcode == RSP_GO_ERR_WRITEPULL);

  assign rsp_go     = rsp_take && (h2d_rsp_opcode == RSP_GO) && rsp_fill_state && rsp_prb_cqid;
  assign rsp_pulled = rsp_take && rsp_go_opcode && rsp_wbb_cqid;

  logic       go_valid_q;
  logic [5:0] go_index_q;
  logic       pulled_valid_q;
  logic [4:0] pulled_index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      go_valid_q     <= 1'b0;
      go_index_q     <= 6'd0;
      pulled_valid_q <= 1'b0;
      pulled_index_q <= 5'd0;
    end else begin
      go_valid_q     <= rsp_go;
      go_index_q     <= h2d_rsp_cqid[5:0];
      pulled_valid_q <= rsp_pulled;
      pulled_index_q <= h2d_rsp_cqid[4:0];
    end
  end

  // PRB PORT
  // Every transfer is registered and applied in the next cycle, so a change always
  // comes from a register when the replay check looks at it.
  logic        prb_ready_q;
  logic        prb_take;
  logic        prb_in_range;
  logic        prb_event_valid_q;
  logic        prb_event_op_q;
  logic [5:0]  prb_event_index_q;
  logic [39:0] prb_event_addr_q;

  assign prb_take     = prb_valid && prb_ready;
  assign prb_in_range = prb_index <= PRB_LAST;
  assign prb_ready    = prb_ready_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      prb_ready_q       <= 1'b0;
      prb_event_valid_q <= 1'b0;
      prb_event_op_q    <= 1'b0;
      prb_event_index_q <= 6'd0;
      prb_event_addr_q  <= 40'd0;
    end else begin
      prb_ready_q       <= ports_open;
      prb_event_valid_q <= prb_take && prb_in_range;
      prb_event_op_q    <= prb_op;
      prb_event_index_q <= prb_index;
      prb_event_addr_q  <= prb_addr;
    end
  end

  // WBB PORT
  logic        wbb_ready_q;
  logic        wbb_take;
  logic        wbb_event_valid_q;
  logic        wbb_event_op_q;
  logic [4:0]  wbb_event_index_q;
  logic [39:0] wbb_event_addr_q;
  logic        wbb_event_dirty_q;

  assign wbb_take  = wbb_valid && wbb_ready;
  assign wbb_ready = wbb_ready_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      wbb_event_valid_q <= 1'b0;
      wbb_event_op_q    <= 1'b0;
      wbb_event_index_q <= 5'd0;
      wbb_event_addr_q  <= 40'd0;
      wbb_event_dirty_q <= 1'b0;
    end else begin
      wbb_event_valid_q <= wbb_take;
      wbb_event_op_q    <= wbb_op;
      wbb_event_index_q <= wbb_index;
      wbb_event_addr_q  <= wbb_addr;
      wbb_event_dirty_q <= wbb_dirty;
    end
  end

  assign proto_error = prb_take && !prb_in_range;

  // SNOOP ADDRESS COPIES
  logic [39:0] prb_snoop_addr [PRB_GROUPS];
  logic [39:0] wbb_snoop_addr [WBB_GROUPS];

  for (genvar group = 0; group < PRB_GROUPS; group++) begin : g_prb_snoop
    logic [39:0] snoop_addr_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        snoop_addr_q <= 40'd0;
      end else begin
        snoop_addr_q <= issue_addr;
      end
    end

    assign prb_snoop_addr[group] = snoop_addr_q;
  end

  for (genvar group = 0; group < WBB_GROUPS; group++) begin : g_wbb_snoop
    logic [39:0] snoop_addr_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        snoop_addr_q <= 40'd0;
      end else begin
        snoop_addr_q <= issue_addr;
      end
    end

    assign wbb_snoop_addr[group] = snoop_addr_q;
  end

  // PRB ENTRIES
  logic [PRB_DEPTH-1:0] prb_go_vec;
  logic [PRB_DEPTH-1:0] prb_compare;
  logic [PRB_DEPTH-1:0] prb_event;

  for (genvar entry = 0; entry < PRB_DEPTH; entry++) begin : g_prb
    localparam int GROUP = entry * PRB_GROUPS / PRB_DEPTH;

    logic        port_hit;
    logic        allocate;
    logic        free;
    logic        go;
    logic        valid_q;
    logic        phase_go_q;
    logic [39:0] addr_q;
    logic        entry_clk;

    assign port_hit = prb_event_valid_q && (prb_event_index_q == 6'(entry));
    assign allocate = port_hit && (prb_event_op_q == OP_ALLOCATE);
    assign free     = port_hit && (prb_event_op_q == OP_FREE);
    assign go       = go_valid_q && (go_index_q == 6'(entry));

    // When a GO and a port transfer meet on one entry, the GO is applied first.
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q    <= 1'b0;
        phase_go_q <= 1'b0;
      end else begin
        valid_q    <= allocate || (valid_q && !free);
        phase_go_q <= !allocate && !free && (phase_go_q || (go && valid_q));
      end
    end

    srg_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        addr_q <= 40'd0;
      end else begin
        addr_q <= prb_event_addr_q;
      end
    end

    assign prb_go_vec[entry]  = valid_q && phase_go_q;
    assign prb_compare[entry] = valid_q && (addr_q == prb_snoop_addr[GROUP]);
    assign prb_event[entry]   = port_hit || go;
  end

  // WBB ENTRIES
  logic [WBB_DEPTH-1:0] wbb_compare;
  logic [WBB_DEPTH-1:0] wbb_live_vec;
  logic [WBB_DEPTH-1:0] wbb_dead_vec;
  logic [WBB_DEPTH-1:0] wbb_complete_vec;
  logic [WBB_DEPTH-1:0] wbb_pinned_next;
  logic [WBB_DEPTH-1:0] wbb_event;
  logic [WBB_DEPTH-1:0] wbb_take_vec;

  for (genvar entry = 0; entry < WBB_DEPTH; entry++) begin : g_wbb
    localparam int GROUP = entry * WBB_GROUPS / WBB_DEPTH;

    logic        port_hit;
    logic        allocate;
    logic        free;
    logic        beat_hit;
    logic        pulled_hit;
    logic        take_hit;
    logic        rows_hit;
    logic        notice_hit;
    logic        valid_q;
    logic        beat0_q;
    logic        beat1_q;
    logic        taken_q;
    logic        pulled_q;
    logic        rows_pending_q;
    logic        notice_pending_q;
    logic        rows_pending_next;
    logic        notice_pending_next;
    logic        dirty_q;
    logic [39:0] addr_q;
    logic        entry_clk;

    assign port_hit   = wbb_event_valid_q && (wbb_event_index_q == 5'(entry));
    assign allocate   = port_hit && (wbb_event_op_q == OP_ALLOCATE);
    assign free       = port_hit && (wbb_event_op_q == OP_FREE);
    assign beat_hit   = evict_beat && (evict_beat_index == 5'(entry));
    assign pulled_hit = pulled_valid_q && (pulled_index_q == 5'(entry));
    assign take_hit   = take && (take_index == 5'(entry));
    assign rows_hit   = wbb_rows_read && (wbb_rows_read_index == 5'(entry));
    assign notice_hit = notice_done && (notice_index == 5'(entry));

    assign rows_pending_next   = take_hit || (rows_pending_q && !rows_hit);
    assign notice_pending_next = take_hit || (notice_pending_q && !notice_hit);

    // The first eviction beat can be reported in the cycle that applies the allocate,
    // so the allocate clears the beat bits before the new beat sets one.
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q          <= 1'b0;
        beat0_q          <= 1'b0;
        beat1_q          <= 1'b0;
        taken_q          <= 1'b0;
        pulled_q         <= 1'b0;
        rows_pending_q   <= 1'b0;
        notice_pending_q <= 1'b0;
      end else begin
        valid_q          <= allocate || (valid_q && !free);
        beat0_q          <= (beat0_q && !allocate) || (beat_hit && !evict_beat_num);
        beat1_q          <= (beat1_q && !allocate) || (beat_hit && evict_beat_num);
        taken_q          <= !allocate && (taken_q || take_hit);
        pulled_q         <= !allocate && (pulled_q || (pulled_hit && valid_q));
        rows_pending_q   <= rows_pending_next;
        notice_pending_q <= notice_pending_next;
      end
    end

    srg_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        dirty_q <= 1'b0;
        addr_q  <= 40'd0;
      end else begin
        dirty_q <= wbb_event_dirty_q;
        addr_q  <= wbb_event_addr_q;
      end
    end

    assign wbb_compare[entry]      = valid_q && (addr_q == wbb_snoop_addr[GROUP]);
    assign wbb_live_vec[entry]     = valid_q && dirty_q && !taken_q && !pulled_q;
    assign wbb_dead_vec[entry]     = valid_q && (taken_q || pulled_q);
    assign wbb_complete_vec[entry] = beat0_q && beat1_q;
    assign wbb_pinned_next[entry]  = rows_pending_next || notice_pending_next;
    assign wbb_event[entry]        = port_hit || beat_hit || pulled_hit;
    assign wbb_take_vec[entry]     = take_hit;
  end

  // MATCH REGISTERS (STAGE R)
  // A change in stage R leaves the registered match stale. The changed entries are
  // registered too and checked against the match in stage D, together with the
  // changes of that cycle.
  logic [PRB_DEPTH-1:0] prb_hit_q;
  logic [WBB_DEPTH-1:0] wbb_hit_q;
  logic [PRB_DEPTH-1:0] prb_event_q;
  logic [WBB_DEPTH-1:0] wbb_event_q;
  logic                 allocate_match_read;
  logic                 allocate_match_q;

  assign allocate_match_read = (prb_event_valid_q && (prb_event_op_q == OP_ALLOCATE) && (prb_event_addr_q == wbb_snoop_addr[WBB_GROUPS-1]))
                            || (wbb_event_valid_q && (wbb_event_op_q == OP_ALLOCATE) && (wbb_event_addr_q == wbb_snoop_addr[WBB_GROUPS-1]));

  always_ff @(posedge clk) begin
    if (rst) begin
      prb_hit_q        <= '0;
      wbb_hit_q        <= '0;
      prb_event_q      <= '0;
      wbb_event_q      <= '0;
      allocate_match_q <= 1'b0;
    end else begin
      prb_hit_q        <= prb_compare;
      wbb_hit_q        <= wbb_compare;
      prb_event_q      <= prb_event;
      wbb_event_q      <= wbb_event | wbb_take_vec;
      allocate_match_q <= allocate_match_read;
    end
  end

  // DECISION (STAGE D)
  // The snoop's own take is left out of the stage D check, because it is the result
  // of that check.
  logic                 allocate_match_decide;
  logic [PRB_DEPTH-1:0] prb_go_hits;
  logic [WBB_DEPTH-1:0] wbb_live_hits;
  logic [WBB_DEPTH-1:0] wbb_dead_hits;

  assign allocate_match_decide = (prb_event_valid_q && (prb_event_op_q == OP_ALLOCATE) && (prb_event_addr_q == decide_addr))
                              || (wbb_event_valid_q && (wbb_event_op_q == OP_ALLOCATE) && (wbb_event_addr_q == decide_addr));

  assign conflict_stale = |(prb_hit_q & (prb_event | prb_event_q))
                       || |(wbb_hit_q & (wbb_event | wbb_event_q))
                       || allocate_match_q
                       || allocate_match_decide;

  assign prb_go_hits   = prb_hit_q & prb_go_vec;
  assign wbb_live_hits = wbb_hit_q & wbb_live_vec;
  assign wbb_dead_hits = wbb_hit_q & wbb_dead_vec;

  assign prb_match      = |prb_hit_q;
  assign prb_go_match   = |prb_go_hits;
  assign wbb_match      = |wbb_hit_q;
  assign wbb_live_match = |wbb_live_hits;
  assign wbb_dead_match = |wbb_dead_hits;

  always_comb begin
    prb_go_index = 6'd0;
    for (int entry = PRB_DEPTH - 1; entry >= 0; entry--) begin
      if (prb_go_hits[entry]) begin
        prb_go_index = 6'(entry);
      end
    end
  end

  always_comb begin
    wbb_live_index = 5'd0;
    for (int entry = WBB_DEPTH - 1; entry >= 0; entry--) begin
      if (wbb_live_hits[entry]) begin
        wbb_live_index = 5'(entry);
      end
    end
  end

  assign wbb_live_complete = wbb_complete_vec[wbb_live_index];

  // A transfer on the entry in the decision cycle is accepted before the take is
  // registered, so the take must wait for it.
  assign wbb_live_busy = wbb_take && (wbb_index == wbb_live_index);

  // WBB READY
  // Ready is a register, so it cannot refuse a request that it has not seen. While
  // any entry is pinned, ready rises only for a request that was waiting in the
  // previous cycle and does not touch a pinned entry. A pull handshake lets the
  // cache recompute its request, so it needs another look. Ready stays low from the
  // cycle after an eviction beat's handshake until the cycle after the beat is
  // written, because its report would otherwise set a beat bit of a later allocation
  // of its entry.
  logic wbb_any_pinned_next;
  logic wbb_request_clear;

  assign wbb_any_pinned_next = |wbb_pinned_next;
  assign wbb_request_clear   = wbb_valid && !wbb_take && !pull_handshake && !wbb_pinned_next[wbb_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      wbb_ready_q <= 1'b0;
    end else begin
      wbb_ready_q <= ports_open && !hold_next && !evict_hold && (!wbb_any_pinned_next || wbb_request_clear);
    end
  end

  // PARK RELEASE STATE
  assign prb_go      = 64'(prb_go_vec);
  assign wbb_waiting = wbb_live_vec & ~wbb_complete_vec;

endmodule
