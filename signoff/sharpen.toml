# Sharpening stage sign-off configuration
include = "signoff/sharpen.limits.toml"
design = "design.json"
patience = 4

# Both clocks come from one source, axi_clk divided by two with rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/sharpen/1_synth.v"
odb = "build/sharpen/7_final.odb"
gds = "build/sharpen/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sharpen_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sharpen_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
workload = "test=workload"
mode = "func"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the lockup latch are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in test mode the synchroniser is bypassed and the tester drives the resets as static inputs"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "the lockup latch between the axi_clk and core_clk parts of scan chain 7"

[[allow]]
what = "constant_output"
names = ["m_axis_luma_tdata[12]", "m_axis_luma_tdata[13]", "m_axis_luma_tdata[14]", "m_axis_luma_tdata[15]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the top four TDATA bits are driven low by the specification, and the only responses are OKAY and SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axis_luma_tdata[12]", "s_axis_luma_tdata[13]", "s_axis_luma_tdata[14]", "s_axis_luma_tdata[15]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the top four TDATA bits are ignored by the specification, and registers are whole 32-bit words, so address bits 1:0 select nothing"
