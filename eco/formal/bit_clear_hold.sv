// Formal wrapper of the patched RTL for the bit-clear proof (scripts/bit_clear_proof.py):
// with no AHB write carrying bit 31, CTRL[31] stays 0 once both resets have been held.
// The two clocks tick in any order, the memories' outputs are free, and scan is off.
// With BIT_31_FREE defined the write data is free, and the assertion must fail.
module bit_clear_hold (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n_in,
  input  logic         fab_rst_n_in,
  input  logic [7:0]   scan_in,
  input  logic         h2d_req_valid,
  input  logic [63:0]  h2d_req_data,
  input  logic         h2d_rsp_valid,
  input  logic [3:0]   h2d_rsp_opcode,
  input  logic [11:0]  h2d_rsp_data,
  input  logic [11:0]  h2d_rsp_cqid,
  input  logic         d2h_rsp_ready,
  input  logic         d2h_dat_ready,
  input  logic         upd_valid,
  input  logic [47:0]  upd_data,
  input  logic         prb_valid,
  input  logic         prb_op,
  input  logic [5:0]   prb_index,
  input  logic [39:0]  prb_addr,
  input  logic         wbb_valid,
  input  logic         wbb_op,
  input  logic [4:0]   wbb_index,
  input  logic [39:0]  wbb_addr,
  input  logic         wbb_dirty,
  input  logic         cdat_valid,
  input  logic         cdat_kind,
  input  logic [4:0]   cdat_index,
  input  logic         cdat_beat,
  input  logic [255:0] cdat_data,
  input  logic         pull_ready,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready
);
  // Both resets are held for the first eight edges of their own clock, then free.
  logic [3:0] core_edges = 4'd0;
  logic [3:0] fab_edges  = 4'd0;
  always_ff @(posedge core_clk) if (core_edges != 4'd8) core_edges <= core_edges + 4'd1;
  always_ff @(posedge fab_clk)  if (fab_edges  != 4'd8) fab_edges  <= fab_edges  + 4'd1;
  logic core_rst_n, fab_rst_n;
  assign core_rst_n = (core_edges == 4'd8) && core_rst_n_in;
  assign fab_rst_n  = (fab_edges  == 4'd8) && fab_rst_n_in;

  otoro_srg dut (
    .core_clk, .core_rst_n, .fab_clk, .fab_rst_n,
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in, .scan_out (),
    .h2d_req_valid, .h2d_req_ready (), .h2d_req_data,
    .h2d_rsp_valid, .h2d_rsp_opcode, .h2d_rsp_data, .h2d_rsp_cqid,
    .d2h_rsp_valid (), .d2h_rsp_ready, .d2h_rsp_opcode (), .d2h_rsp_uqid (),
    .d2h_dat_valid (), .d2h_dat_ready, .d2h_dat_uqid (), .d2h_dat_chunk (), .d2h_dat_data (),
    .upd_valid, .upd_ready (), .upd_data,
    .prb_valid, .prb_ready (), .prb_op, .prb_index, .prb_addr,
    .wbb_valid, .wbb_ready (), .wbb_op, .wbb_index, .wbb_addr, .wbb_dirty,
    .cdat_valid, .cdat_ready (), .cdat_kind, .cdat_index, .cdat_beat, .cdat_data,
    .pull_valid (), .pull_ready, .pull_op (), .pull_addr (), .pull_way (), .pull_state (),
    .pull_slot (), .pull_wbb_taken (), .pull_wbb_index (),
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hreadyout (), .ahb_hrdata (), .ahb_hresp ()
  );

  always_comb begin
`ifndef BIT_31_FREE
    assume (!ahb_hwdata[31]);
`endif
    if (core_edges == 4'd8) assert (!dut.u_regs.early_read_dis_q);
  end
endmodule
