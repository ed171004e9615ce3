include = "signoff/scu_top.limits.toml"
design = "designs/scu_top.json"

[files]
synth = "build/scu_top/synth.v"
odb = "build/scu_top/final.odb"
gds = "build/scu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "scu_pll"
lef = "views/scu_pll.lef"
lib = { slow = "views/scu_pll_SS.lib", typical = "views/scu_pll_TT.lib", fast = "views/scu_pll_FF.lib" }
model = ["sim/scu_pll_sim_pkg.sv", "sim/scu_pll_model.sv"]

[[macro]]
name = "scu_slice"
lef = "build/scu_slice/scu_slice.lef"
gds = "build/scu_slice/final.gds"
lib = { slow = "build/scu_slice/scu_slice_SS.lib", typical = "build/scu_slice/scu_slice_TT.lib", fast = "build/scu_slice/scu_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Register bits that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["reg_rdata[6]", "reg_rdata[13]", "reg_rdata[15]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register defines these bits and ID (0x5343_5501) has them clear, so every read returns 0 there, as the register map of the Caserta-SCU interface gives (Registers, and the other bits of CFG, STATUS and PLL_CTRL read as 0)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable field holds these bits (CTRL 2:0, CFG 3:0 and 10:8, PLL_CTRL 5:0 and 8), and the register map of the Caserta-SCU interface has the other bits of a write ignored"

[[allow]]
what = "constant_output"
names = ["rs_data[31]", "rs_data[63]", "rs_data[95]", "rs_data[127]", "tr_poly_data[31]", "tr_poly_data[63]", "tr_poly_data[95]"]
reason = "each 32-bit lane of a result or round-polynomial beat carries a canonical field element with bit 31 clear, as the Conventions section of the Caserta-SCU interface gives, so these bits are always 0"

# PLL views, rebuilt by make handoff-pll and compared with the committed ones
[[rebuilt]]
committed = "views/scu_pll*.lib"
built = "build/handoff/pll/scu_pll*.lib"

[[rebuilt]]
committed = "views/scu_pll.lef"
built = "build/handoff/pll/scu_pll.lef"

# Crossings, as listed in Clocks, resets and crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_down", "u_link.aborted_q", "u_link.core_acknowledge", "u_link.core_request", "u_link.net_acknowledge", "u_link.net_quiet", "u_link.net_request", "u_link.u_load.u_fifo.read_binary[*]", "u_link.u_load.u_fifo.read_gray", "u_link.u_load.u_fifo.u_write_gray_sync.d", "u_link.u_load.u_window_sync.d", "u_link.u_result.u_fifo.read_binary[*]", "u_link.u_result.u_fifo.read_gray", "u_link.u_result.u_fifo.u_write_gray_sync.d", "u_link.u_transcript.u_chal_fifo.read_binary[*]", "u_link.u_transcript.u_chal_fifo.read_gray", "u_link.u_transcript.u_chal_fifo.u_write_gray_sync.d", "u_link.u_transcript.u_poly_fifo.read_binary[*]", "u_link.u_transcript.u_poly_fifo.read_gray", "u_link.u_transcript.u_poly_fifo.u_write_gray_sync.d", "u_pll.LOCK", "u_reg_if.cmd_acknowledge", "u_reg_if.cmd_request"]
reason = "two-stage synchronizers: Gray-coded FIFO pointers (the top bit of each binary read count is its Gray bit), the flush handshakes, the load window toggle, CORE_DOWN and the abort flag, the register command handshake and LOCK"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset_ctrl.u_reg_reset_sync.first_stage"]
reason = "reg_rst_n is released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_ctrl.u_test_reset_sync.first_stage"]
reason = "in test mode the core reset follows core_rst_n through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_ctrl.g_capture[*].u_capture0", "u_reset_ctrl.g_capture[*].u_capture1"]
reason = "core_rst_n is captured however short by the preset chain of the reset controller, then synchronized"

[[crossing]]
scheme = "reset"
from = ["u_pll.LOCK", "u_reset_ctrl.core_reset_request"]
reason = "a loss of LOCK is captured like core_rst_n; the core reset request is asserted asynchronously and released after four core_clk edges"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_load.u_fifo.memory", "u_link.u_result.u_fifo.memory", "u_link.u_transcript.u_poly_fifo.memory", "u_link.u_transcript.u_chal_fifo.memory"]
reason = "FIFO words are read only while the synchronized write pointer shows them, and stay unchanged until the synchronized read pointer frees them"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_load.window_beats"]
reason = "the load window length is held from the window toggle until the next window"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.cmd_op", "u_reg_if.cmd_log_size", "u_reg_if.cmd_repetition"]
reason = "the command fields are held while the synchronized command request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.status_held"]
reason = "the core status is held while the synchronized acknowledge is high"

[[crossing]]
scheme = "other"
from = ["net_rst_n"]
reason = "net_rst_n gates the network ports' handshakes, so ld_ready and tr_chal_ready fall with it. A beat at the falling edge can be taken in part; the network reset that follows through u_net_reset_sync two cycles later, and the flush, drop every word and pointer that it reaches"
