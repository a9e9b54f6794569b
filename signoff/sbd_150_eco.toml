include = ["signoff/sbd_150.limits.toml", "signoff/sbd_power.toml"]
design = "$build_b/design.json"

# A flat block of 31,000 cells and 8 SRAMs needs more than the stock time-outs
patience = 4

# Revision B is revision A's final database with the jump-width ECO (make eco-b). Its design file names the
# patched copy of the RTL that make eco-b writes, and runs every bench run with +revision=b.
[vars]
build_b = "build/flow_b"
build_a = "build/flow"

[files]
synth = "$build_b/synth_b.v"
odb = "$build_b/final.odb"
gds = "$build_b/sbd.gds"

# Revision B keeps revision A's pins, so its pin order is revision A's committed file
[[rebuilt]]
committed = "doc/pin_order.csv"
built = "$build_b/views/pin_order.csv"

# The outline, pins, macros, grid and clock tree are frozen. The macros' places, the grid's wires and the
# 400-cell limit are held by scripts/check_frozen_b.tcl.
[frozen]
start = "$build_a/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["gen_slot*.u_slot.sjw*"]
reason = "the 32 jump-width flops of revision B are new sinks, each on a leaf of its slot's configuration gate"

[[mode]]
name = "func"
sdc = ["constraints/sbd_func.sdc", "constraints/sbd_func_mode.sdc"]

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

# Clock-domain crossings
# Configuration writes cross from ring_clk to clk by a four-phase request and acknowledge. The ring holds
# address, data and operation from the request until the acknowledge, and clk takes them only at the
# synchronised request's rising edge. clk holds its refused bit from its decision until the request falls.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its domain's reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "resets are held inactive through a scan shift, and the shift mode times only the chains"

[[crossing]]
scheme = "synchroniser"
from = ["gen_slot[*].u_slot.u_ring_segment.req", "gen_slot[*].u_slot.u_ring_segment.ack", "gen_slot[*].u_slot.u_ring_segment.main_ready", "u_global_segment.req", "u_global_segment.ack"]
reason = "request, acknowledge and main ready of the ring's four-phase handshake, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["gen_slot[*].u_slot.u_ring_segment.hold_addr", "gen_slot[*].u_slot.u_ring_segment.hold_data", "gen_slot[*].u_slot.u_ring_segment.hold_op", "u_global_segment.hold_addr", "u_global_segment.hold_data", "u_global_segment.hold_op"]
reason = "held by the ring from its request to the acknowledge, and taken by clk at the synchronised request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["gen_slot[*].u_slot.u_ring_segment.refused"]
reason = "held by clk from its decision until the request falls, and read by the ring when the synchronised acknowledge rises"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held for a whole test session, and held low by case analysis in the functional mode"

# The kit's whole DRC deck, its extra rules too, at every run but a --release, which leaves them out over 10,000
# cells whatever this says (its note); make signoff's full runs of the same databases hold them
[decks]
extra_rules = true
