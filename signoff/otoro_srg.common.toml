# MODES
# Each grade's configuration sets core_period_ps.
[[mode]]
name = "func"
sdc = ["constraints/otoro_srg.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/otoro_srg.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

# MEMORIES
[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched into eight chains in layout; the RTL reads no scan_in and ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled on assertion and release by the reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester drives the reset pins in step with the shift clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_q*"]
reason = "request of the register handshake, from the fabric clock into a two-flop synchronizer of the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q*", "u_regs.core_up_q*"]
reason = "acknowledge of the register handshake and the core status, from the core clock into two-flop synchronizers of the fabric clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.addr_q*", "u_ahb.write_q*", "u_ahb.wdata_q*"]
reason = "held stable while reg_req is up, and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q*"]
reason = "held stable while reg_ack is up, and read by the fabric only after the synchronized acknowledge"

# PORTS BEYOND THE SPECIFICATION'S
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "the lockup latch where scan chain 7 leaves the fabric flops for the core domain; it holds the last fabric bit for half a cycle"

[[allow]]
what = "unread_input"
names = [
  "ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]",
  "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]",
  "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
  "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
  "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"
]
reason = "AHB-Lite bits that no register takes: HTRANS[0] only tells SEQ from NONSEQ, and write data holds CTRL[2:0] and PERR_LOG[31] while a write to a counter clears it whatever the data"

[[allow]]
what = "unread_input"
names = [
  "h2d_req_data[55]", "h2d_req_data[56]", "h2d_req_data[57]", "h2d_req_data[58]",
  "h2d_req_data[59]", "h2d_req_data[60]", "h2d_req_data[61]", "h2d_req_data[62]",
  "h2d_req_data[63]", "h2d_rsp_data[4]", "h2d_rsp_data[5]", "h2d_rsp_data[6]",
  "h2d_rsp_data[7]", "h2d_rsp_data[8]", "h2d_rsp_data[9]", "h2d_rsp_data[10]",
  "h2d_rsp_data[11]"
]
reason = "reserved bits of the H2D Req beat, and RspData bits above the GO cache state, which the specification leaves unused"
