include = "signoff/pcc_part_125.limits.toml"
design = "build/pcc_part_125/design.json"

[files]
synth = "build/pcc_part_125/1_synth.v"
odb = "build/pcc_part_125/6_final.odb"
gds = "build/pcc_part_125/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcc_part.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/pcc_part.sdc"]
vars = { CORE_PERIOD = "8.0" }

# Port budgets of the partition: registers on both sides of the boundary, and the top's
# wire through the channel gets about half the period on each side.
[[timing.port]]
name = ["ph_*", "frame_swap", "cfg_*", "res_ready", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["drain_done", "res_valid", "res_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["ph_*", "frame_swap", "cfg_*", "res_ready", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["drain_done", "res_valid", "res_data*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# u_part0's pins in the top's workload, by the name that sign-off gives the grade's run
[power]
workload = "test=workload,cases=cases,period_ns=8.0"
