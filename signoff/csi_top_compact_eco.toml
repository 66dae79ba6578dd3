include = "signoff/csi_top_compact_eco.limits.toml"
design = "eco/compact_eco/design.json"
patience = 4

# The metal-only ECO of the derivative (plan, Metal-only ECO): release 1.1's final
# database with spare gates reconnected, signed off against the patched RTL. The build
# folder and release 1.1's, whose final database is the start; make passes its own with
# -D build=... -D base=...
[vars]
build = "build/csi_top_compact_eco"
base = "build/csi_top_compact"

# synth: the patched RTL synthesized at the derivative's settings.
[files]
synth = "$build/synth/synth.v"
odb = "$build/final.odb"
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

# FROZEN
# Metal only: every cell, filler, tap and tie keeps its master, place and orientation
# (base_layers), and the clock tree, pins and outline are release 1.1's. The layers below
# keep every shape: the grid's top layer and the cuts under it, and the top's layers.
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "metal-only functional ECO on release 1.1's masks (plan, Metal-only ECO)"

# The ECO's own targets: nothing added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
