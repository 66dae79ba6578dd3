SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN ?= design.json
LEVEL ?= csi_top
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

.PHONY: flow layout synth scan floorplan pdn spares place cts groute route eco-stage pairs final early check-floorplan clocks picture picture-route FORCE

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
include mk/eco.mk
include mk/views.mk
include mk/compact.mk

# WHOLE SIGN-OFF
# Both revisions from the same build, in two chains side by side once the base's final
# database is written. The base's: every check of the command in both modes on its final
# database, then the project's own checks on it and its hand-off views. The ECO
# revision's: the ECO from the base's final database, the command on it with its own
# limits, its own checks (with the changed-instance count) and its views. The base's
# command runs on SIGNOFF_JOBS cores while the ECO takes THREADS. Misses are listed in
# tb/pending.
.PHONY: signoff signoff-base signoff-revision own-checks
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 6

signoff: $(BUILD)/final.gds
	$(MAKE) -j2 signoff-base signoff-revision 2>&1 | tee build/signoff.log

signoff-base:
	{ status=0; \
	  $(SIGNOFF) run signoff/csi_top.toml -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) -j1 own-checks || status=1; \
	  $(MAKE) -j1 views || status=1; \
	  exit $$status; }

signoff-revision:
	{ status=0; \
	  $(MAKE) -j1 signoff-eco || status=1; \
	  $(MAKE) -j1 views-eco || status=1; \
	  exit $$status; }

own-checks:
	{ status=0; \
	  $(MAKE) scan-sim SCAN_STAGE=final || status=1; \
	  $(MAKE) x-check || status=1; \
	  $(MAKE) clock-report CLOCK_STAGE=final CLOCK_PARASITICS=$(SIGNOFF_OUT)/parasitics || status=1; \
	  $(MAKE) area AREA_STAGE=final || status=1; \
	  $(MAKE) eco-estimate ECO_STAGE=final || status=1; \
	  $(MAKE) checks-selftest || status=1; \
	  exit $$status; } 2>&1 | tee build/own-checks.log

# CONTINUOUS INTEGRATION
# Side by side: the function checks and the model's self-checks; for the base and the
# derivative the flow to placement, the early sign-off on the placed database and the
# floorplan and scan check with the level's own targets; and the metal-only ECO's patched
# model, its cases and its design and bench checks on the patched RTL.
.PHONY: ci ci-function ci-level ci-base ci-compact ci-compact-eco
CI_THREADS ?= 7
CI_FUNCTION_JOBS ?= 4

ci:
	$(MAKE) -j4 ci-function ci-base ci-compact ci-compact-eco

ci-level: place early check-floorplan

ci-base:
	$(MAKE) ci-level THREADS=$(CI_THREADS)

ci-compact:
	$(COMPACT) ci-level THREADS=$(CI_THREADS)

ci-compact-eco: eco-source
	python3 -m unittest discover -s $(COMPACT_ECO_SOURCE)/model -p 'test_*.py'
	$(MAKE) eco-cases-selftest
	$(SIGNOFF) run signoff/csi_top_compact_eco.toml --only design,bench --out build/signoff-ci-eco -j 2

ci-function:
	python3 -m unittest discover -s model -p 'test_*.py'
	$(SIGNOFF) run signoff/csi_top.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(CI_FUNCTION_JOBS)
