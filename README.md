# csi_top

csi_top is the pilot interference estimator and CSI weighting unit of a four-branch ISDB-T demodulator. The four equalizers send one carrier per cycle each. At the scattered pilots the block measures the error power against the known pilot, smooths it per pilot column over symbols (history in SRAM) and over a 5-tap window of columns in frequency, and interpolates it to every carrier. It flags narrowband interferers with a persistence count per carrier (also in SRAM), and returns a 5-bit weight per branch and a 6-bit combined weight for every data carrier, 27 cycles after the carrier. It is one flat block on IHP SG13G2 at 115 MHz, with eight single-port SRAMs, an AHB-Lite register slave on a 50 MHz fabric clock, full scan in eight chains and a March C- memory test.

![csi_top after placement (r03): SRAM rows in grey; pilot error orange, time smoother blue, frequency smoother green, detector magenta, sequencer red, weight yellow](runs/img/r03_place.png)

The design is not signed off. It has been placed and has a first clock tree (run r03); routing, GDS and the whole sign-off run are the next work.

## Targets

Figures come from commit `COMMIT` unless the run says otherwise. Runs are in runs/runs.rst.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 8.695 ns (115 MHz) at slow, 0.26 ns uncertainty, 5% OCV | WNS +0.210 ns, TNS 0, after the clock tree, before routing | r03 |
| throughput | a mode 3 symbol in about 5,620 cycles | 5,617 cycles | bench run workload |
| latency | 36 cycles plus 3 per two added taps (33 at 5 taps) | 27 cycles | bench run workload |
| window | 5 to 9 taps | 5 taps | r01 |
| size | about 32,000 cells | 69,437 cells, 11,366 flops (open) | r01 |
| outline | 1.6:1, 53% start utilization | 2300.16 x 1436.40 um core, 1.601:1, 53.1% | r02 floorplan |
| port budgets | 3.5 ns in (branches), 3.9 ns out (CSI), AHB 9 ns in and 10 ns out | held by the SDC, early sign-off passes | early run on r02 |
| transition | 1.0 ns data, 0.5 ns clock | about 10 pins 10 ps over 1.0 ns after placement | r02 |
| hold | 40 ps uncertainty at fast, hold buffers under 8% of cell area | +0.009 ns, hold buffers 1.35% of cell area, before routing | r03 |
| clock insertion and skew | at most 2.7 ns and 0.6 ns at slow | core_clk 3.124 ns and 0.716 ns (missed) | r03 |
| clock-pin slew | 150 ps at typical | one core_clk pin over 150 ps | r03 |
| static IR drop | 3% per rail | not yet | |
| scan | 8 chains, equal within 2% | 1,421 or 1,420 flops each | r02, check_floorplan |
| mutants | 26 of 30 and 14 of 20 | 26 of 30, 17 of 20 | CI function run |
| coverage | 90% of lines and branches | passes | CI function run |
| gate-level simulation | every run from three random starts and all ones | synthesized netlist passes all seven runs; final netlist not yet | gatesim on build/csi_top/synth.v |

## Status

Closed: the specification and its review, the bit-exact model, the RTL at full size, the self-checking testbench (seven runs, all passing against the model and on the synthesized netlist), coverage and both mutant bars, the constraints for both modes, and the flow through placement on the planned floorplan with setup met, and after the clock tree setup and hold met.

Open, each listed in signoff/pending where the sign-off command judges it:

- Size: the design is 2.2 times the planned 32,000 cells. The window was set to its smallest accepted size, and the true size is reported.
- The core clock tree misses its insertion and skew targets (r03).
- Routing, GDS, IR drop, DRC, LVS and the whole sign-off run.
- The locked port name `br_*` does not reach the branch data ports `br0_*` to `br3_*`. signoff/csi_top.toml gives them the specification's 3.5 ns. Scan ports in func and every port in shift get the project's own budgets, because the specification has none for them.

## Use

Tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3.11, with IHP SG13G2 in `$PDK_ROOT` and the platform files under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow to placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make place` | synthesis, scan, floorplan, power grid and placement into build/csi_top/ |
| `make early` | the early sign-off on build/csi_top/place.odb |
| `make check-floorplan` | scripts/check_floorplan.tcl on the placed database |
| `python3 model/csi_model.py gen` | writes the bench cases in tests/cases from the model |

build/ is not part of the repository; make rebuilds every result from committed files.

## Documents

- doc/plan.rst: the specification, with the number formats, sequencing, latency, memories, floorplan and clocking.
- doc/interface.rst: ports, registers, AHB-Lite behaviour, resets and what happens when requests meet.
- doc/integration.rst: what the chip must provide.
- doc/design_review.rst: the review of the plan and of the specification, with the test or run that covers each finding.
- doc/verification.rst: the model, the cases and the bench runs.
