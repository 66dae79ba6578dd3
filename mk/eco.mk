# ECO REVISION
# csi_top_eco is the hold and transition ECO on the base revision's final database. Its
# constraints are the base's with the patch in eco/ applied to a copy.
ECO_BASE ?= $(BUILD)
ECO_BUILD ?= build/csi_top_eco
ECO_SIGNOFF_OUT ?= build/signoff-eco
ECO_CONSTRAINTS := $(ECO_BUILD)/constraints/func.sdc $(ECO_BUILD)/constraints/shift.sdc

.PHONY: eco signoff-eco eco-checks

eco: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/constraints.sum: FORCE
	@mkdir -p $(ECO_BUILD)
	$(call digest,constraints/func.sdc constraints/shift.sdc eco/constraints.patch)

$(ECO_CONSTRAINTS) &: $(ECO_BUILD)/constraints.sum
	rm -rf $(ECO_BUILD)/constraints
	mkdir -p $(ECO_BUILD)/constraints
	cp constraints/func.sdc constraints/shift.sdc $(ECO_BUILD)/constraints/
	patch -p1 -d $(ECO_BUILD) < eco/constraints.patch

$(ECO_BUILD)/synth.v: $(ECO_BASE)/synth.v
	@mkdir -p $(ECO_BUILD)
	cp $< $@

# Parasitics of the base, one SPEF for each corner.
$(ECO_BUILD)/base.sum: $(ECO_BASE)/final.odb FORCE
	@mkdir -p $(ECO_BUILD)
	$(call digest,eco/extract_base.tcl flow/tech.tcl $(ECO_BASE)/final.odb)

$(ECO_BUILD)/base_slow.spef: $(ECO_BUILD)/base.sum
	BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) $(OPENROAD) eco/extract_base.tcl 2>&1 | tee $(ECO_BUILD)/extract_base.log

$(ECO_BUILD)/eco.sum: $(ECO_BUILD)/base_slow.spef $(ECO_CONSTRAINTS) FORCE
	@mkdir -p $(ECO_BUILD)
	$(call digest,eco/eco.tcl flow/hold_fix.tcl flow/antenna_fix.tcl flow/tech.tcl flow/routing_layers.tcl $(ECO_CONSTRAINTS) $(ECO_BASE)/final.odb)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.sum $(ECO_BUILD)/synth.v
	BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) $(OPENROAD) eco/eco.tcl 2>&1 | tee $(ECO_BUILD)/eco.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	klayout -zz -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ -r scripts/stream_gds.py 2>&1 | tee $(ECO_BUILD)/stream.log

# The whole sign-off run on the ECO's database, then the project's own checks on it.
signoff-eco: $(ECO_BUILD)/final.gds
	{ status=0; \
	  $(SIGNOFF) run signoff/csi_top_eco.toml -D build=$(ECO_BUILD) -D base=$(ECO_BASE) --out $(ECO_SIGNOFF_OUT) -j $(THREADS) || status=1; \
	  $(MAKE) eco-checks || status=1; \
	  exit $$status; } 2>&1 | tee $(ECO_BUILD)/signoff.log

# Scan shift through every chain, the clock targets, hold-buffer area and utilization,
# and the changed-instance count.
eco-checks:
	{ status=0; \
	  python3 scripts/scan_shift.py --odb $(ECO_BUILD)/final.odb --out $(ECO_BUILD)/scan-sim || status=1; \
	  $(MAKE) clock-report BUILD=$(ECO_BUILD) CLOCK_STAGE=final CLOCK_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics || status=1; \
	  $(MAKE) area BUILD=$(ECO_BUILD) AREA_STAGE=final || status=1; \
	  $(MAKE) eco-count || status=1; \
	  $(MAKE) eco-count-selftest || status=1; \
	  exit $$status; } 2>&1 | tee $(ECO_BUILD)/eco_checks.log

# The changed-instance count against 4% of the base's instances, and its self-test: one
# cell more than the limit, added in memory, must fail.
.PHONY: eco-count eco-count-selftest
eco-count:
	python3 scripts/eco_count.py $(ECO_BUILD)/eco_changes.txt

eco-count-selftest:
	scripts/expect_fail.sh 'eco-count: FAIL [0-9]+ changed cells' python3 scripts/eco_count.py $(ECO_BUILD)/eco_changes.txt --spoil
