SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN ?= design.json
LEVEL ?= csi_top_compact_eco
THREADS ?= 8

include mk/levels.mk

ifeq ($(wildcard $(DESIGN)),)
$(error $(DESIGN) is missing)
endif
design = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN)")).get("$(1)") or []; print(value if isinstance(value, str) else " ".join(value))')
TOP := $(call design,top)
RTL_FILES := $(call design,files)
RTL_INCLUDES := $(call design,inc)
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export TOP BUILD THREADS RTL_FILES RTL_INCLUDES MACROS $(LEVEL_VARS) $(ECO_VARS) $(FINISH_VARS)

YOSYS := yosys
OPENROAD := openroad -no_init -exit
SIGNOFF := signoff

.PHONY: flow layout synth scan floorplan pdn spares place cts groute route eco-stage pairs shift-hold final early check-floorplan clocks picture picture-route FORCE

flow: place
layout: final

synth: $(BUILD)/synth.v
scan: $(BUILD)/scan.odb
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
spares: $(BUILD)/spares.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco-stage: $(BUILD)/eco.odb
pairs: $(BUILD)/pairs.odb
shift-hold: $(BUILD)/shift_hold.odb
final: $(BUILD)/final.gds

# STAGE INPUTS
# Each stage depends on a digest of its inputs' content, which is rewritten only when it
# changes, so a fresh checkout or a touched file with the same content reruns nothing.
# From the floorplan on, the level's settings count as inputs too.
define digest
	@mkdir -p $(BUILD)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.$$$$; if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi
endef

COMMON := flow/tech.tcl

$(BUILD)/synth.sum: FORCE
	$(call digest,flow/synth.tcl $(DESIGN) $(RTL_FILES),$(TOP) $(RTL_INCLUDES) $(MACROS) $(LEVEL_SETTINGS))

$(BUILD)/scan.sum: $(BUILD)/synth.v FORCE
	$(call digest,flow/scan.tcl $(COMMON) $(BUILD)/synth.v,$(TOP))

$(BUILD)/floorplan.sum: $(BUILD)/scan.odb FORCE
	$(call digest,flow/floorplan.tcl $(COMMON) $(BUILD)/scan.odb,$(LEVEL_SETTINGS))

$(BUILD)/pdn.sum: $(BUILD)/floorplan.odb FORCE
	$(call digest,flow/pdn.tcl $(COMMON) $(BUILD)/floorplan.odb,$(LEVEL_SETTINGS))

$(BUILD)/spares.sum: $(BUILD)/pdn.odb FORCE
	$(call digest,flow/spares.tcl $(COMMON) $(BUILD)/pdn.odb,$(LEVEL_SETTINGS))

$(BUILD)/place.sum: $(BUILD)/$(PLACE_START).odb FORCE
	$(call digest,flow/place.tcl $(COMMON) $(BUILD)/$(PLACE_START).odb $(FUNC_SDC_FILES),$(LEVEL_SETTINGS))

$(BUILD)/cts.sum: $(BUILD)/place.odb FORCE
	$(call digest,flow/cts.tcl flow/clock_tree.tcl $(COMMON) $(BUILD)/place.odb $(FUNC_SDC_FILES),$(LEVEL_SETTINGS))

$(BUILD)/groute.sum: $(BUILD)/cts.odb FORCE
	$(call digest,flow/groute.tcl flow/routing_layers.tcl $(COMMON) $(BUILD)/cts.odb $(FUNC_SDC_FILES),$(LEVEL_SETTINGS))

$(BUILD)/route.sum: $(BUILD)/groute.odb FORCE
	$(call digest,flow/route.tcl flow/routing_layers.tcl $(COMMON) $(BUILD)/groute.odb $(FUNC_SDC_FILES),$(LEVEL_SETTINGS))

$(BUILD)/eco.sum: $(BUILD)/route.odb FORCE
	$(call digest,flow/eco.tcl flow/hold_fix.tcl flow/antenna_fix.tcl flow/routing_layers.tcl $(COMMON) $(BUILD)/route.odb $(FUNC_SDC_FILES) $(SHIFT_SDC_FILES),$(LEVEL_SETTINGS) $(ECO_SETTINGS))

# The derivative's back-to-back pair stage (flow/pairs.tcl) stands between the ECO stage
# and the finish.
$(BUILD)/pairs.sum: $(BUILD)/eco.odb FORCE
	$(call digest,flow/pairs.tcl flow/pair_arrivals.tcl flow/routing_layers.tcl $(COMMON) $(BUILD)/eco.odb $(FUNC_SDC_FILES),$(LEVEL_SETTINGS))

# Hold and removal in shift, on the pair stage's database (flow/shift_hold.tcl).
$(BUILD)/shift_hold.sum: $(BUILD)/pairs.odb FORCE
	$(call digest,flow/shift_hold.tcl flow/hold_fix.tcl flow/routing_layers.tcl $(COMMON) $(BUILD)/pairs.odb $(FUNC_SDC_FILES) $(SHIFT_SDC_FILES),$(LEVEL_SETTINGS))

$(BUILD)/final.sum: $(BUILD)/$(FINISH_START).odb FORCE
	$(call digest,flow/finish.tcl $(COMMON) $(BUILD)/$(FINISH_START).odb $(FUNC_SDC_FILES),$(LEVEL_SETTINGS) $(FINISH_SETTINGS))

$(BUILD)/gds.sum: $(BUILD)/final.odb FORCE
	$(call digest,scripts/stream_gds.py $(BUILD)/final.def,$(TOP) $(MACROS) $(LEVEL_SETTINGS))

# STAGES
$(BUILD)/synth.v: $(BUILD)/synth.sum
	TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(BUILD)/synth.log > /dev/null || { tail -40 $(BUILD)/synth.log; exit 1; }
	@sed -n '/Chip area/p' $(BUILD)/synth_stat.txt | tail -1

$(BUILD)/%.odb: $(BUILD)/%.sum
	$(OPENROAD) flow/$*.tcl 2>&1 | tee $(BUILD)/$*.log

$(BUILD)/final.odb: $(BUILD)/final.sum
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/finish.log

# The stream reads the kit's LEF and GDS where they lie.
$(BUILD)/final.gds: $(BUILD)/gds.sum
	klayout -zz -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -r scripts/stream_gds.py 2>&1 | tee $(BUILD)/stream.log

# PICTURES
picture: $(BUILD)/place.png
picture-route: $(BUILD)/route.png

$(BUILD)/%.png: $(BUILD)/%.odb scripts/layout_boxes.tcl scripts/layout_png.py
	LAYOUT_ODB=$< LAYOUT_BOXES=$(BUILD)/$*.boxes $(OPENROAD) scripts/layout_boxes.tcl > $(BUILD)/$*_picture.log
	python3 scripts/layout_png.py $(BUILD)/$*.boxes $@

# SIGN-OFF AND CHECKS
early: $(BUILD)/place.odb
	$(SIGNOFF) run signoff/$(LEVEL).toml -D build=$(BUILD) --early $(BUILD)/place.odb --out build/signoff-early-$(LEVEL)

check-floorplan: $(BUILD)/place.odb
	CHECK_LEVEL=$(LEVEL) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

# The clock targets on the clock tree stage (see clock-report in mk/checks.mk).
CLOCK_STAGE ?= cts
clocks: $(BUILD)/$(CLOCK_STAGE).odb
	$(MAKE) clock-report CLOCK_STAGE=$(CLOCK_STAGE)

include mk/checks.mk
include mk/views.mk
include mk/cases.mk

# SPARE LIST
# Name, cell and origin of every spare, for a later metal-only change.
.PHONY: spare-list
spare-list: $(BUILD)/spares.csv

$(BUILD)/spares.csv: $(BUILD)/final.odb scripts/spare_list.tcl
	SPARE_ODB=$< SPARE_LIST=$@ $(OPENROAD) scripts/spare_list.tcl 2>&1 | tee $(BUILD)/spare_list.log

# RELEASE 1.1 FLOORPLAN
# The frozen check holds ports, pins and outline to release 1.1's. Its floorplan is built
# from release 1.1's own commit, in a folder of its own.
RELEASE_11_COMMIT := b1db6c7
RELEASE_11 := build/release-1.1
release-1.1-floorplan: $(RELEASE_11)/floorplan.odb

$(RELEASE_11)/floorplan.odb:
	rm -rf $(RELEASE_11)
	mkdir -p $(RELEASE_11)/src
	git archive $(RELEASE_11_COMMIT) | tar -x -C $(RELEASE_11)/src
	$(MAKE) -C $(RELEASE_11)/src LEVEL=csi_top_compact BUILD=build/csi_top_compact THREADS=$(THREADS) floorplan \
	  > $(RELEASE_11)/make.log 2>&1 || { tail -20 $(RELEASE_11)/make.log; exit 1; }
	cp $(RELEASE_11)/src/build/csi_top_compact/floorplan.odb $@

# WHOLE SIGN-OFF
# The layout to GDS with its spare list, then the whole sign-off run in both modes on
# SIGNOFF_JOBS cores, the project's own checks and the hand-off views with their
# self-tests. Misses are listed in tb/pending. SIGNOFF_FLAGS=--record writes the level's
# row of runs/signoff.csv, for a release whose database changed.
.PHONY: signoff own-checks release-1.1-floorplan
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
LEVEL_SDC := constraints/compact

signoff: $(BUILD)/final.gds $(BUILD)/spares.csv $(RELEASE_11)/floorplan.odb
	{ status=0; \
	  $(SIGNOFF) run signoff/$(LEVEL).toml -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) -j1 own-checks || status=1; \
	  $(MAKE) -j1 views views-selftest VIEWS_SDC=$(LEVEL_SDC) || status=1; \
	  exit $$status; } 2>&1 | tee build/signoff.log

# Scan shift through every chain, the four-state reset check, the clock targets on the
# sign-off run's parasitics, hold-buffer area, the cases regenerated from the model, and
# each check's self-test.
own-checks:
	{ status=0; \
	  $(MAKE) scan-sim SCAN_STAGE=final || status=1; \
	  $(MAKE) x-check || status=1; \
	  $(MAKE) clock-report CLOCK_STAGE=final CLOCK_PARASITICS=$(SIGNOFF_OUT)/parasitics || status=1; \
	  $(MAKE) area AREA_STAGE=final || status=1; \
	  $(MAKE) cases-selftest || status=1; \
	  $(MAKE) checks-selftest || status=1; \
	  exit $$status; } 2>&1 | tee build/own-checks.log

# CONTINUOUS INTEGRATION
# Side by side: the model's self-checks, the cases regenerated and compared, and the
# command's function checks; and the flow to placement, the early sign-off on the placed
# database, the floorplan and scan check, and the frozen check of ports, pins and outline
# against release 1.1's floorplan.
.PHONY: ci ci-function ci-layout
CI_THREADS ?= 8
CI_FUNCTION_JOBS ?= 6

ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function:
	python3 -m unittest discover -s model -p 'test_*.py'
	$(MAKE) cases-selftest
	$(SIGNOFF) run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(CI_FUNCTION_JOBS)

ci-layout:
	$(MAKE) place early check-floorplan THREADS=$(CI_THREADS)
	$(MAKE) $(RELEASE_11)/floorplan.odb THREADS=$(CI_THREADS)
	$(SIGNOFF) run signoff/$(LEVEL).toml -D stage=place --only frozen --out build/signoff-ci-frozen
