include = "signoff/caltrg.limits.toml"
design = "design.json"

# Equivalence and gate simulation at this size run past the default time-outs
patience = 2

# axi_clk_i is clk_i divided by two in the chip, with coinciding rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/results/ihp-sg13g2/caltrg/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/caltrg/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/caltrg/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/caltrg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caltrg_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after floorplan and stitches the eight chains after placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_ni"]
modes = ["func"]
reason = "asynchronous reset pin, sampled by a two-stage synchronizer on clk without an asynchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_ni"]
modes = ["func"]
reason = "asynchronous reset pin, sampled by a two-stage synchronizer on axi_clk without an asynchronous clear"

[[crossing]]
scheme = "other"
from = ["rst_ni", "axi_rst_ni"]
modes = ["shift"]
reason = "test_mode_i bypasses both synchronizers, and the tester drives the reset pins in step with the clocks"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[coverage.exclude]]
module = "caltrg_axil"
text = ["default: read_value = 32'd0;"]
reason = "read_listed limits the word address to 0 to 8, which the nine listed items cover, so the default item is never selected"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp_o[0]", "s_axil_rresp_o[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0; the ports keep the AXI4-Lite width"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr_i[0]", "s_axil_araddr_i[1]", "s_axil_awaddr_i[0]", "s_axil_awaddr_i[1]"]
reason = "every register and table word is 32 bits wide, so the byte offset of the address is ignored, as the interface specifies"

# Two equal crystals inside one group of four are rare in random events, so
# the corner events tie every pair of a group, and this fault must fail them
[[fault]]
patch = "tests/faults/peak-tie-high-pair.patch"
fails = "bench"
