include = "signoff/csi_top_compact_eco.limits.toml"
design = "design.json"
patience = 4

# Revision 1 in the derivative's outline, with spare cells, at the production stepping's
# limits. The build folder, the database's stage, and release 1.1's floorplan, built from
# its own commit (Makefile, RELEASE 1.1 FLOORPLAN); make passes its own with -D.
[vars]
build = "build/csi_top_compact_eco"
stage = "final"
base = "build/release-1.1"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/compact/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compact/shift.sdc"]

[power]
workload = "test=rev1_workload"

# FAULTS
# The two boundary faults of the released RTL, planted again; the case written for each
# must fail (design review, R29 and R30).
[[fault]]
patch = "tests/faults/window_columns.patch"
fails = "bench:run/test=rev1_window_edge"

[[fault]]
patch = "tests/faults/start_reads.patch"
fails = "bench:run/test=rev1_read_registers"

# FROZEN
# A new layout in release 1.1's outline: ports, pins, their order and the outline are
# release 1.1's, so that the chip takes it in place of releases 1.1 and 1.2.
[frozen]
start = "$base/floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in for releases 1.1 and 1.2 (plan, Derivative)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# The specification gives scan ports a budget in shift only. In func they keep a
# delay so that their paths stay timed, and these are the project's budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In shift every port is timed against the 40 ns tester clock with the scan ports' budget.
[[timing.port]]
name = ["br*", "csi_*", "ahb_*", "fab_rst_n", "bist_*", "core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch (sg13g2_dllrq_1, reset tied high) that passes chain 7 from the core-clock flops to the fabric-clock flops in shift; transparent while core_clk is low"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are 32-bit words at word addresses, and HTRANS[0] only tells SEQ from NONSEQ, which the slave treats alike (interface, AHB behaviour)"

# CROSSINGS (plan, Clocks, resets and crossings)
[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
to = ["u_mbist.u_start_sync.meta"]
reason = "asynchronous pin; two-flop synchronizer that resets to 1"

[[crossing]]
scheme = "synchroniser"
from = ["bus_req", "bus_ack", "irq"]
reason = "request level (fabric to core), acknowledge level and interrupt level (core to fabric), each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous core reset: asserted at once, released through the eight-stage synchronizer; bypassed in test_mode"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage[7]"]
reason = "the synchronized core reset also reaches the fabric domain as the core-down flag, through a two-flop synchronizer before any slave logic"

[[crossing]]
scheme = "qualified"
from = ["bus_addr", "bus_wdata", "bus_write"]
reason = "held by the fabric side from the request until the acknowledge; the core takes them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["bus_rdata"]
to = ["ahb_hrdata"]
reason = "held by the core side from the acknowledge until the next request; the fabric takes it only behind the synchronized acknowledge"
