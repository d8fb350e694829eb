// H2D snoop response generator of the device cache.

module otoro_srg #(
  parameter int PRB_DEPTH = 48
) (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  // H2D Req
  input  logic         h2d_req_valid,
  output logic         h2d_req_ready,
  input  logic [63:0]  h2d_req_data,
  // H2D Rsp
  input  logic         h2d_rsp_valid,
  input  logic [3:0]   h2d_rsp_opcode,
  input  logic [11:0]  h2d_rsp_data,
  input  logic [11:0]  h2d_rsp_cqid,
  // D2H Resp
  output logic         d2h_rsp_valid,
  input  logic         d2h_rsp_ready,
  output logic [4:0]   d2h_rsp_opcode,
  output logic [11:0]  d2h_rsp_uqid,
  // D2H Data
  output logic         d2h_dat_valid,
  input  logic         d2h_dat_ready,
  output logic [11:0]  d2h_dat_uqid,
  output logic         d2h_dat_chunk,
  output logic [255:0] d2h_dat_data,
  // mirror updates
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [47:0]  upd_data,
  // pending requests
  input  logic         prb_valid,
  output logic         prb_ready,
  input  logic         prb_op,
  input  logic [5:0]   prb_index,
  input  logic [39:0]  prb_addr,
  // write-backs
  input  logic         wbb_valid,
  output logic         wbb_ready,
  input  logic         wbb_op,
  input  logic [4:0]   wbb_index,
  input  logic [39:0]  wbb_addr,
  input  logic         wbb_dirty,
  // data return
  input  logic         cdat_valid,
  output logic         cdat_ready,
  input  logic         cdat_kind,
  input  logic [4:0]   cdat_index,
  input  logic         cdat_beat,
  input  logic [255:0] cdat_data,
  // pull requests
  output logic         pull_valid,
  input  logic         pull_ready,
  output logic [1:0]   pull_op,
  output logic [39:0]  pull_addr,
  output logic [2:0]   pull_way,
  output logic [1:0]   pull_state,
  output logic [4:0]   pull_slot,
  output logic         pull_wbb_taken,
  output logic [4:0]   pull_wbb_index,
  // AHB-Lite control port
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  // The chains are stitched after placement and drive scan_out from then on.
  assign scan_out = 8'd0;

  // RESETS
  logic core_rst;
  logic fab_rst;

  srg_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (core_rst)
  );

  srg_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (fab_rst)
  );

  // PIPELINE WIRES
  logic        ports_open;
  logic [1:0]  bank_busy;
  logic        credit_ok;
  logic        issue_valid;
  logic [3:0]  issue_index;
  logic [1:0]  issue_opcode;
  logic [39:0] issue_addr;
  logic [11:0] issue_uqid;
  logic        read_bank;
  logic [30:0] read_tag;
  logic [8:0]  read_set;
  logic [8:0]  decide_set;
  logic [39:0] decide_addr;
  logic        update_hit_read;
  logic        update_hit_decide;
  logic        update_written;
  logic [8:0]  update_written_set;
  logic        result_valid;
  logic [3:0]  result_index;
  logic        result_done;
  logic        result_park;
  logic [1:0]  result_park_reason;
  logic [5:0]  result_park_key;
  logic        state_write_valid;
  logic [8:0]  state_write_set;
  logic [2:0]  state_write_way;
  logic [30:0] state_write_tag;
  logic [1:0]  state_write_state;
  logic        hold_next;

  // MIRROR MACRO WIRES
  logic        bank0_read;
  logic [7:0]  bank0_write;
  logic [7:0]  bank0_addr;
  logic [33:0] bank0_wdata;
  logic        bank1_read;
  logic [7:0]  bank1_write;
  logic [7:0]  bank1_addr;
  logic [33:0] bank1_wdata;
  logic [7:0]  way_hit;
  logic [15:0] way_state;
  logic [7:0]  way_parity_error;

  // BUFFER COPY WIRES
  logic        prb_match;
  logic        prb_go_match;
  logic [5:0]  prb_go_index;
  logic        wbb_match;
  logic        wbb_live_match;
  logic        wbb_dead_match;
  logic [4:0]  wbb_live_index;
  logic        wbb_live_complete;
  logic        wbb_live_busy;
  logic        conflict_stale;
  logic [63:0] prb_go;
  logic [31:0] wbb_waiting;
  logic        take;
  logic [4:0]  take_index;
  logic        notice_done;
  logic [4:0]  notice_index;
  logic        pull_handshake;

  // DATA PATH WIRES
  logic        slot_avail;
  logic [4:0]  slot_index;
  logic        slot_alloc;
  logic [11:0] slot_alloc_uqid;
  logic        wbb_read_ready;
  logic        wbb_read;
  logic [4:0]  wbb_read_index;
  logic [11:0] wbb_read_uqid;
  logic        evict_beat;
  logic [4:0]  evict_beat_index;
  logic        evict_beat_num;
  logic        wbb_rows_read;
  logic [4:0]  wbb_rows_read_index;
  logic        evict_hold;

  // CONTROL WIRES
  logic        parity_en;
  logic        perr_inject;
  logic        queue_proto_error;
  logic        conflict_proto_error;
  logic        update_proto_error;
  logic        ev_snoop;
  logic        ev_data;
  logic        ev_conflict;
  logic        ev_park;
  logic        ev_replay;
  logic        ev_perr;
  logic [8:0]  perr_set;
  logic [2:0]  perr_way;
  logic        ev_proto;
  logic [4:0]  queue_count;
  logic        reg_req;
  logic [9:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        core_up;

  // SNOOP QUEUE
  srg_snoop_queue u_queue (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .ports_open         (ports_open),
    .h2d_req_valid      (h2d_req_valid),
    .h2d_req_ready      (h2d_req_ready),
    .h2d_req_data       (h2d_req_data[54:0]),
    .bank_busy          (bank_busy),
    .credit_ok          (credit_ok),
    .issue_valid        (issue_valid),
    .issue_index        (issue_index),
    .issue_opcode       (issue_opcode),
    .issue_addr         (issue_addr),
    .issue_uqid         (issue_uqid),
    .result_valid       (result_valid),
    .result_index       (result_index),
    .result_done        (result_done),
    .result_park        (result_park),
    .result_park_reason (result_park_reason),
    .result_park_key    (result_park_key),
    .update_written     (update_written),
    .update_written_set (update_written_set),
    .wbb_waiting        (wbb_waiting),
    .prb_go             (prb_go),
    .slot_avail         (slot_avail),
    .proto_error        (queue_proto_error),
    .queue_count        (queue_count)
  );

  // MIRROR
  srg_mirror_ctl u_mirror (
    .clk                (core_clk),
    .rst                (core_rst),
    .upd_valid          (upd_valid),
    .upd_ready          (upd_ready),
    .upd_data           (upd_data),
    .perr_inject        (perr_inject),
    .hold_next          (hold_next),
    .issue_valid        (issue_valid),
    .issue_set          (issue_addr[8:0]),
    .state_write_valid  (state_write_valid),
    .state_write_set    (state_write_set),
    .state_write_way    (state_write_way),
    .state_write_tag    (state_write_tag),
    .state_write_state  (state_write_state),
    .read_set           (read_set),
    .decide_set         (decide_set),
    .update_hit_read    (update_hit_read),
    .update_hit_decide  (update_hit_decide),
    .update_written     (update_written),
    .update_written_set (update_written_set),
    .bank_busy          (bank_busy),
    .bank0_read         (bank0_read),
    .bank0_write        (bank0_write),
    .bank0_addr         (bank0_addr),
    .bank0_wdata        (bank0_wdata),
    .bank1_read         (bank1_read),
    .bank1_write        (bank1_write),
    .bank1_addr         (bank1_addr),
    .bank1_wdata        (bank1_wdata),
    .mirror_ready       (ports_open),
    .proto_error        (update_proto_error)
  );

  for (genvar way = 0; way < 8; way++) begin : g_way
    srg_tag_way u_way (
      .clk          (core_clk),
      .rst          (core_rst),
      .bank0_read   (bank0_read),
      .bank0_write  (bank0_write[way]),
      .bank0_addr   (bank0_addr),
      .bank0_wdata  (bank0_wdata),
      .bank1_read   (bank1_read),
      .bank1_write  (bank1_write[way]),
      .bank1_addr   (bank1_addr),
      .bank1_wdata  (bank1_wdata),
      .read_bank    (read_bank),
      .read_tag     (read_tag),
      .hit          (way_hit[way]),
      .state        (way_state[2 * way +: 2]),
      .parity_error (way_parity_error[way])
    );
  end

  // BUFFER COPIES
  srg_conflict #(
    .PRB_DEPTH (PRB_DEPTH)
  ) u_conflict (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .ports_open          (ports_open),
    .prb_valid           (prb_valid),
    .prb_ready           (prb_ready),
    .prb_op              (prb_op),
    .prb_index           (prb_index),
    .prb_addr            (prb_addr),
    .wbb_valid           (wbb_valid),
    .wbb_ready           (wbb_ready),
    .wbb_op              (wbb_op),
    .wbb_index           (wbb_index),
    .wbb_addr            (wbb_addr),
    .wbb_dirty           (wbb_dirty),
    .h2d_rsp_valid       (h2d_rsp_valid),
    .h2d_rsp_opcode      (h2d_rsp_opcode),
    .h2d_rsp_state       (h2d_rsp_data[3:0]),
    .h2d_rsp_cqid        (h2d_rsp_cqid),
    .evict_beat          (evict_beat),
    .evict_beat_index    (evict_beat_index),
    .evict_beat_num      (evict_beat_num),
    .wbb_rows_read       (wbb_rows_read),
    .wbb_rows_read_index (wbb_rows_read_index),
    .evict_hold          (evict_hold),
    .issue_addr          (issue_addr),
    .decide_addr         (decide_addr),
    .prb_match           (prb_match),
    .prb_go_match        (prb_go_match),
    .prb_go_index        (prb_go_index),
    .wbb_match           (wbb_match),
    .wbb_live_match      (wbb_live_match),
    .wbb_dead_match      (wbb_dead_match),
    .wbb_live_index      (wbb_live_index),
    .wbb_live_complete   (wbb_live_complete),
    .wbb_live_busy       (wbb_live_busy),
    .conflict_stale      (conflict_stale),
    .take                (take),
    .take_index          (take_index),
    .notice_done         (notice_done),
    .notice_index        (notice_index),
    .pull_handshake      (pull_handshake),
    .hold_next           (hold_next),
    .prb_go              (prb_go),
    .wbb_waiting         (wbb_waiting),
    .proto_error         (conflict_proto_error)
  );

  // RESPONSE UNIT
  srg_resp u_resp (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .issue_valid          (issue_valid),
    .issue_index          (issue_index),
    .issue_opcode         (issue_opcode),
    .issue_addr           (issue_addr),
    .issue_uqid           (issue_uqid),
    .credit_ok            (credit_ok),
    .read_bank            (read_bank),
    .read_tag             (read_tag),
    .read_set             (read_set),
    .update_hit_read      (update_hit_read),
    .decide_set           (decide_set),
    .decide_addr          (decide_addr),
    .update_hit_decide    (update_hit_decide),
    .way_hit              (way_hit),
    .way_state            (way_state),
    .way_parity_error     (way_parity_error),
    .parity_en            (parity_en),
    .prb_match            (prb_match),
    .prb_go_match         (prb_go_match),
    .prb_go_index         (prb_go_index),
    .wbb_match            (wbb_match),
    .wbb_live_match       (wbb_live_match),
    .wbb_dead_match       (wbb_dead_match),
    .wbb_live_index       (wbb_live_index),
    .wbb_live_complete    (wbb_live_complete),
    .wbb_live_busy        (wbb_live_busy),
    .conflict_stale       (conflict_stale),
    .slot_avail           (slot_avail),
    .slot_index           (slot_index),
    .slot_alloc           (slot_alloc),
    .slot_alloc_uqid      (slot_alloc_uqid),
    .wbb_read_ready       (wbb_read_ready),
    .wbb_read             (wbb_read),
    .wbb_read_index       (wbb_read_index),
    .wbb_read_uqid        (wbb_read_uqid),
    .result_valid         (result_valid),
    .result_index         (result_index),
    .result_done          (result_done),
    .result_park          (result_park),
    .result_park_reason   (result_park_reason),
    .result_park_key      (result_park_key),
    .state_write_valid    (state_write_valid),
    .state_write_set      (state_write_set),
    .state_write_way      (state_write_way),
    .state_write_tag      (state_write_tag),
    .state_write_state    (state_write_state),
    .take                 (take),
    .take_index           (take_index),
    .notice_done          (notice_done),
    .notice_index         (notice_index),
    .pull_handshake       (pull_handshake),
    .hold_next            (hold_next),
    .d2h_rsp_valid        (d2h_rsp_valid),
    .d2h_rsp_ready        (d2h_rsp_ready),
    .d2h_rsp_opcode       (d2h_rsp_opcode),
    .d2h_rsp_uqid         (d2h_rsp_uqid),
    .pull_valid           (pull_valid),
    .pull_ready           (pull_ready),
    .pull_op              (pull_op),
    .pull_addr            (pull_addr),
    .pull_way             (pull_way),
    .pull_state           (pull_state),
    .pull_slot            (pull_slot),
    .pull_wbb_taken       (pull_wbb_taken),
    .pull_wbb_index       (pull_wbb_index),
    .queue_proto_error    (queue_proto_error),
    .conflict_proto_error (conflict_proto_error),
    .update_proto_error   (update_proto_error),
    .ev_snoop             (ev_snoop),
    .ev_data              (ev_data),
    .ev_conflict          (ev_conflict),
    .ev_park              (ev_park),
    .ev_replay            (ev_replay),
    .ev_perr              (ev_perr),
    .perr_set             (perr_set),
    .perr_way             (perr_way),
    .ev_proto             (ev_proto)
  );

  // DIRTY DATA
  srg_dirty_data u_dirty (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .slot_avail          (slot_avail),
    .slot_index          (slot_index),
    .slot_alloc          (slot_alloc),
    .slot_alloc_uqid     (slot_alloc_uqid),
    .wbb_read_ready      (wbb_read_ready),
    .wbb_read            (wbb_read),
    .wbb_read_index      (wbb_read_index),
    .wbb_read_uqid       (wbb_read_uqid),
    .evict_beat          (evict_beat),
    .evict_beat_index    (evict_beat_index),
    .evict_beat_num      (evict_beat_num),
    .wbb_rows_read       (wbb_rows_read),
    .wbb_rows_read_index (wbb_rows_read_index),
    .evict_hold          (evict_hold),
    .cdat_valid          (cdat_valid),
    .cdat_ready          (cdat_ready),
    .cdat_kind           (cdat_kind),
    .cdat_index          (cdat_index),
    .cdat_beat           (cdat_beat),
    .cdat_data           (cdat_data),
    .d2h_dat_valid       (d2h_dat_valid),
    .d2h_dat_ready       (d2h_dat_ready),
    .d2h_dat_uqid        (d2h_dat_uqid),
    .d2h_dat_chunk       (d2h_dat_chunk),
    .d2h_dat_data        (d2h_dat_data),
    .ports_open          (ports_open)
  );

  // CONTROL REGISTERS
  srg_regs u_regs (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .ev_snoop     (ev_snoop),
    .ev_data      (ev_data),
    .ev_conflict  (ev_conflict),
    .ev_park      (ev_park),
    .ev_replay    (ev_replay),
    .ev_perr      (ev_perr),
    .perr_set     (perr_set),
    .perr_way     (perr_way),
    .ev_proto     (ev_proto),
    .mirror_ready (ports_open),
    .queue_count  (queue_count),
    .parity_en    (parity_en),
    .perr_inject  (perr_inject),
    .reg_req      (reg_req),
    .reg_addr     (reg_addr),
    .reg_write    (reg_write),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_up      (core_up)
  );

  srg_ahb_slave u_ahb (
    .clk           (fab_clk),
    .rst           (fab_rst),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_up       (core_up)
  );

endmodule
