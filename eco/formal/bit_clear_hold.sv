// Formal properties of the patched RTL for the bit-clear proof (scripts/bit_clear_proof.py),
// bound into the top: with no AHB write carrying bit 31, CTRL[31] stays 0 once both
// resets have been held for eight edges of their clocks. The two clocks tick in any
// order, the resets are free after those edges, scan is off and the memories' outputs
// are free. With BIT_31_FREE defined the write data is free, and the assertion must fail.
module bit_clear_hold (
  input logic        core_clk,
  input logic        fab_clk,
  input logic        core_rst_n,
  input logic        fab_rst_n,
  input logic        scan_en,
  input logic        scan_mode,
  input logic [31:0] ahb_hwdata,
  input logic        early_read_dis
);
  logic [3:0] core_edges = 4'd0;
  logic [3:0] fab_edges  = 4'd0;
  always_ff @(posedge core_clk) if (core_edges != 4'd8) core_edges <= core_edges + 4'd1;
  always_ff @(posedge fab_clk)  if (fab_edges  != 4'd8) fab_edges  <= fab_edges  + 4'd1;
  always_comb begin
    if (core_edges != 4'd8) assume (!core_rst_n);
    if (fab_edges != 4'd8) assume (!fab_rst_n);
    assume (!scan_en && !scan_mode);
`ifndef BIT_31_FREE
    assume (!ahb_hwdata[31]);
`endif
    if (core_edges == 4'd8) assert (!early_read_dis);
  end
endmodule

bind otoro_srg bit_clear_hold u_bit_clear_hold (.*);
