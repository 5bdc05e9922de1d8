include = ["signoff/llrt.limits.toml", "signoff/llrt.power.toml"]
design = "design.json"

# the flow's build folder, as make's FLOW_BUILD
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/llrt/base/1_2_yosys.v"
odb = "$flow/results/asap7/llrt/base/6_final.odb"
gds = "$flow/results/asap7/llrt/base/6_final.gds"

# macros with the project's behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# register file ports that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "byte offset within a 32-bit register, whose accesses are word aligned"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the only writable bits are CTRL[1:0] and CLEAR[1:0], the rest of every register is read-only or reserved"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "strobes of bytes 1 to 3, which hold no writable bit"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (0) or SLVERR (2), so bit 0 is always low"

# modes
[[mode]]
name = "func"
sdc = ["constraints/llrt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llrt_shift.sdc"]

# cfg_clk_out carries core_clk in shift (the cfg_clk mux selects it)
[[timing.clock]]
name = "cfg_clk_out"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# crossings, lane FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_fifo.wr_ptr"]
modes = ["func"]
reason = "Johnson-coded write pointer, one bit per step at every depth and at the wrap, into a two-flop core_clk synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_fifo.g_entry*.value"]
modes = ["func"]
reason = "FIFO entries, read only after the write pointer that covers them has passed the core_clk synchronizer"

# crossings, resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_*_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through two asynchronous-reset flops in each domain"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set once for a test session and held by case analysis in each mode"

# scan, added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; scan_en is low in functional mode"

# port budgets that the locked limits leave open
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.420]

# the tester changes functional inputs 1.0 to 4.0 ns after the edge, and
# scan_in from the edge on (the locked scan_* entry)
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]
