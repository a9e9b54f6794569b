include = "signoff/sbd.limits.toml"
design = "design.json"

# A flat block of 31,000 cells and 8 SRAMs needs more than the stock time-outs
patience = 4

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/sbd/base/1_2_yosys.v"
odb = "build/flow/route.odb"
gds = "build/flow/sbd.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Neighbours drive every input through a buffer and load every output with a short wire and a flop
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shifts at 25 MHz, so the scan ports keep the budgets they have in functional mode
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.0]

# Functional ports keep their functional budgets in scan shift
[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "ring_din"
modes = ["shift"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "ring_upd"
modes = ["shift"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "ring_dout"
modes = ["shift"]
output_ns = [0.0, 9.0]
