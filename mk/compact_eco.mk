# METAL-ONLY ECO
# csi_top_compact_eco is release 1.1's final database with spare gates reconnected (plan,
# Metal-only ECO). Its RTL and model are the released ones with the patches in
# eco/compact_eco/ applied to a copy, which its design.json names.
COMPACT_ECO_BUILD ?= build/csi_top_compact_eco
COMPACT_ECO_SOURCE := $(COMPACT_ECO_BUILD)/src
COMPACT_ECO_PATCHES := $(wildcard eco/compact_eco/rtl.patch eco/compact_eco/model.patch)

.PHONY: eco-source

eco-source: $(COMPACT_ECO_SOURCE)/patched

$(COMPACT_ECO_BUILD)/source.sum: FORCE
	@mkdir -p $(COMPACT_ECO_BUILD)
	$(call digest,$(sort $(wildcard rtl/*.sv model/*.py)) $(COMPACT_ECO_PATCHES))

$(COMPACT_ECO_SOURCE)/patched: $(COMPACT_ECO_BUILD)/source.sum
	rm -rf $(COMPACT_ECO_SOURCE)
	mkdir -p $(COMPACT_ECO_SOURCE)
	cp -r rtl model $(COMPACT_ECO_SOURCE)/
	for patch in $(COMPACT_ECO_PATCHES); do patch -p1 -s -d $(COMPACT_ECO_SOURCE) < $$patch || exit 1; done
	touch $@

# The patched RTL synthesized at the derivative's settings: the netlist that equivalence
# compares the ECO's layout with.
.PHONY: eco-synth
eco-synth: $(COMPACT_ECO_SOURCE)/patched
	$(MAKE) LEVEL=csi_top_compact BUILD=$(COMPACT_ECO_BUILD)/synth DESIGN=eco/compact_eco/design.json synth

# START
# The ECO starts from release 1.1's final database as built by the derivative's targets,
# and stops unless its final.odb, final.def and final.gds are those of the release record.
COMPACT_ECO_START := $(COMPACT_BUILD)
COMPACT_ECO_ENV := TOP=$(TOP) BUILD=$(COMPACT_ECO_BUILD) THREADS=$(THREADS) MACROS="$(MACROS)" \
  FUNC_SDC=constraints/compact/func.sdc
LIBERTY_TYP := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: eco-start eco-start-selftest compact-eco

eco-start:
	@mkdir -p $(COMPACT_ECO_BUILD)
	python3 eco/compact_eco/start_check.py $(COMPACT_ECO_START) 2>&1 | tee $(COMPACT_ECO_BUILD)/start_check.log

# A copy of the start with one byte of its DEF changed must stop.
eco-start-selftest:
	rm -rf build/eco-start-selftest
	mkdir -p build/eco-start-selftest
	cp $(COMPACT_ECO_START)/final.odb $(COMPACT_ECO_START)/final.gds build/eco-start-selftest/
	sed '0,/^DESIGN /s/^DESIGN /DESIGN  /' $(COMPACT_ECO_START)/final.def > build/eco-start-selftest/final.def
	! cmp -s $(COMPACT_ECO_START)/final.def build/eco-start-selftest/final.def
	scripts/expect_fail.sh 'start: FAIL final.def' python3 eco/compact_eco/start_check.py build/eco-start-selftest

# PATCH
# The start's netlist, in which the CONFIG decode is found, then the patch and its stream.
$(COMPACT_ECO_BUILD)/decode.sum: eco-start FORCE
	@mkdir -p $(COMPACT_ECO_BUILD)
	$(call digest,eco/compact_eco/find_decode.py $(COMPACT_ECO_START)/final.odb)

$(COMPACT_ECO_BUILD)/decode.txt: $(COMPACT_ECO_BUILD)/decode.sum
	echo 'read_db $(COMPACT_ECO_START)/final.odb; write_verilog $(COMPACT_ECO_BUILD)/start.v' | $(OPENROAD) > $(COMPACT_ECO_BUILD)/start_netlist.log
	python3 eco/compact_eco/find_decode.py $(COMPACT_ECO_BUILD)/start.v $(LIBERTY_TYP) --out $@ 2>&1 | tee $(COMPACT_ECO_BUILD)/decode.log

$(COMPACT_ECO_BUILD)/patch.sum: $(COMPACT_ECO_BUILD)/decode.txt FORCE
	$(call digest,eco/compact_eco/patch.tcl flow/routing_layers.tcl $(COMMON) $(COMPACT_ECO_BUILD)/decode.txt $(COMPACT_ECO_START)/final.odb constraints/compact/func.sdc constraints/func.sdc)

$(COMPACT_ECO_BUILD)/final.odb: $(COMPACT_ECO_BUILD)/patch.sum
	$(COMPACT_ECO_ENV) ECO_START=$(COMPACT_ECO_START)/final.odb ECO_DECODE=$(COMPACT_ECO_BUILD)/decode.txt \
	  $(OPENROAD) eco/compact_eco/patch.tcl 2>&1 | tee $(COMPACT_ECO_BUILD)/patch.log

$(COMPACT_ECO_BUILD)/final.gds: $(COMPACT_ECO_BUILD)/final.odb
	klayout -zz -rd def_file=$(COMPACT_ECO_BUILD)/final.def -rd gds_file=$@ -r scripts/stream_gds.py 2>&1 | tee $(COMPACT_ECO_BUILD)/stream.log

# Release 1.1's database, then the patch, which checks its start first.
compact-eco:
	$(COMPACT) final
	$(MAKE) $(COMPACT_ECO_BUILD)/final.gds

# SIGN-OFF
# The command on the ECO's database against the patched RTL, then the ECO's own checks and
# its hand-off views.
COMPACT_ECO_SIGNOFF_OUT ?= build/signoff-compact-eco
COMPACT_ECO_LEVEL := $(MAKE) LEVEL=csi_top_compact BUILD=$(COMPACT_ECO_BUILD)
ECO_MASKS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

.PHONY: signoff-compact-eco compact-eco-checks views-compact-eco eco-masks eco-masks-selftest eco-arrivals eco-arrivals-selftest

signoff-compact-eco: compact-eco eco-source eco-synth
	{ status=0; \
	  $(SIGNOFF) run signoff/csi_top_compact_eco.toml -D build=$(COMPACT_ECO_BUILD) -D base=$(COMPACT_ECO_START) \
	    --out $(COMPACT_ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) compact-eco-checks || status=1; \
	  $(MAKE) views-compact-eco || status=1; \
	  exit $$status; } 2>&1 | tee build/signoff-compact-eco.log

# The start check and its self-test, scan shift through every chain, the four-state reset
# check on the patched RTL, the clock targets, arrivals against release 1.1's, the
# hold-buffer area, the changed masks, the ECO's cases and the self-tests.
compact-eco-checks:
	{ status=0; \
	  $(MAKE) eco-start || status=1; \
	  $(MAKE) eco-start-selftest || status=1; \
	  python3 scripts/scan_shift.py --odb $(COMPACT_ECO_BUILD)/final.odb --out build/scan-sim-compact-eco/final || status=1; \
	  X_CHECK_OUT=build/x-check-compact-eco scripts/x_after_reset.sh $(COMPACT_ECO_SOURCE)/rtl || status=1; \
	  $(COMPACT_ECO_LEVEL) clock-report CLOCK_STAGE=final CLOCK_PARASITICS=$(COMPACT_ECO_SIGNOFF_OUT)/parasitics || status=1; \
	  $(MAKE) eco-arrivals || status=1; \
	  $(MAKE) eco-arrivals-selftest || status=1; \
	  $(COMPACT_ECO_LEVEL) area AREA_STAGE=final || status=1; \
	  $(MAKE) eco-masks || status=1; \
	  $(MAKE) eco-masks-selftest || status=1; \
	  $(MAKE) eco-cases || status=1; \
	  $(MAKE) eco-cases-selftest || status=1; \
	  exit $$status; } 2>&1 | tee $(COMPACT_ECO_BUILD)/eco_checks.log

# The layers on which the ECO's GDS differs from release 1.1's, which may be the metal and
# via layers of signal routing alone, and a self-test with one box added on TopMetal1.
eco-masks:
	python3 eco/compact_eco/masks.py $(COMPACT_ECO_START)/final.gds $(COMPACT_ECO_BUILD)/final.gds \
	  --may-change $(ECO_MASKS) --out $(COMPACT_ECO_BUILD)/masks.csv

eco-masks-selftest:
	scripts/expect_fail.sh 'masks: FAIL TopMetal1' python3 eco/compact_eco/masks.py $(COMPACT_ECO_START)/final.gds \
	  $(COMPACT_ECO_BUILD)/final.gds --may-change $(ECO_MASKS) --out $(COMPACT_ECO_BUILD)/masks_selftest.csv --spoil

# BUILD stays release 1.1's folder, so that the views take the ECO's database through the
# rules above and never through the flow's stage rules.
views-compact-eco:
	$(COMPACT) views views-selftest VIEWS_BUILD=$(COMPACT_ECO_BUILD) VIEWS_SDC=constraints/compact \
	  VIEWS_SIGNOFF=$(COMPACT_ECO_SIGNOFF_OUT)

# Every register's clock arrival at fast on the ECO's database and on release 1.1's, each
# with the flow's extraction, and a self-test with one arrival moved by 10 ps. The tree's
# cells and sinks are frozen, but new wires couple to its leaf nets and the router may
# move a leaf wire beside them, which moves arrivals by a few picoseconds.
ECO_ARRIVALS := $(COMPACT_ECO_BUILD)/start.arrivals $(COMPACT_ECO_BUILD)/eco.arrivals
ARRIVAL_TOLERANCE := 0.005

eco-arrivals:
	$(COMPACT_ECO_ENV) PAIR_ODB=$(COMPACT_ECO_START)/final.odb PAIR_SPEF=$(COMPACT_ECO_START)/final_fast.spef \
	  PAIR_ARRIVALS=$(COMPACT_ECO_BUILD)/start.arrivals $(OPENROAD) flow/pair_arrivals.tcl > $(COMPACT_ECO_BUILD)/arrivals.log 2>&1
	$(COMPACT_ECO_ENV) PAIR_ODB=$(COMPACT_ECO_BUILD)/final.odb PAIR_SPEF=$(COMPACT_ECO_BUILD)/final_fast.spef \
	  PAIR_ARRIVALS=$(COMPACT_ECO_BUILD)/eco.arrivals $(OPENROAD) flow/pair_arrivals.tcl >> $(COMPACT_ECO_BUILD)/arrivals.log 2>&1
	python3 eco/compact_eco/compare_arrivals.py $(ECO_ARRIVALS) --tolerance $(ARRIVAL_TOLERANCE)

eco-arrivals-selftest:
	scripts/expect_fail.sh 'arrivals: FAIL arrival of' python3 eco/compact_eco/compare_arrivals.py $(ECO_ARRIVALS) \
	  --tolerance $(ARRIVAL_TOLERANCE) --spoil

# The patch's region: the spares used and the wires of the nets on their pins.
.PHONY: eco-picture
eco-picture: $(COMPACT_ECO_BUILD)/final.odb eco/compact_eco/picture.tcl eco/compact_eco/picture.py
	PICTURE_ODB=$< PICTURE_SPARES=$(COMPACT_ECO_BUILD)/spare_use.csv PICTURE_BOXES=$(COMPACT_ECO_BUILD)/patch.boxes \
	  $(OPENROAD) eco/compact_eco/picture.tcl > $(COMPACT_ECO_BUILD)/patch_picture.log
	python3 eco/compact_eco/picture.py $(COMPACT_ECO_BUILD)/patch.boxes $(COMPACT_ECO_BUILD)/patch.png
