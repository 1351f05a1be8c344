include = "signoff/pcc_top_lp.limits.toml"
design = "build/pcc_top_lp/design.json"
patience = 4

[vars]
layout = "build/pcc_top_lp"
partition_layout = "build/pcc_part_lp"
partition_views = "build/pcc_part_lp/views"
partition_typical = "build/pcc_part_lp/views/pcc_part_typical.lib"

[files]
synth = "build/pcc_top_lp/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_top.sdc"]

# Functional ports in scan shift: the tester drives and samples them against scan_clk.
[[timing.port]]
name = ["lane*", "cmd_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "pcc_part"
lef = "$partition_views/pcc_part.lef"
gds = "$partition_layout/6_final.gds"
lib = { slow = "$partition_views/pcc_part_slow.lib", typical = "$partition_typical", fast = "$partition_views/pcc_part_fast.lib" }

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_fifo.acknowledge", "u_lane*.u_fifo.read_gray", "u_lane*.u_fifo.request", "u_lane*.u_fifo.u_overflow_sync.data_in", "u_lane*.u_fifo.u_write_gray_sync.data_in"]
reason = "Gray pointers of the lane FIFOs, the lane reset request and acknowledge, and the sticky overflow flag"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_fifo.memory"]
to = ["u_lane*.u_fifo.read_data"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n*"]
to = ["u_lane*.u_lane_reset.stage"]
reason = "lane reset pin, asserted at once and released in rx_clkN"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage", "u_lane*.u_fifo_reset.stage", "u_lane*.u_lane_reset.stage"]
reason = "core reset pin, released in core_clk and in each rx_clkN"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]"]
reason = "payload bits above every command's field, which the specification ignores"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
