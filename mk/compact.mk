# DERIVATIVE
# csi_top_compact is the base's RTL and flow in the derivative's outline, with spare
# cells, at the production stepping's limits (settings in mk/levels.mk). Each target
# runs make again for that level in its own build folder.
COMPACT_BUILD ?= build/csi_top_compact
COMPACT_SIGNOFF_OUT ?= build/signoff-compact
COMPACT := $(MAKE) LEVEL=csi_top_compact BUILD=$(COMPACT_BUILD)

.PHONY: compact signoff-compact compact-checks views-compact spare-list

compact:
	$(COMPACT) final spare-list

# The spare list for a later metal-only change: name, cell and origin of every spare.
spare-list: $(BUILD)/spares.csv

$(BUILD)/spares.csv: $(BUILD)/final.odb scripts/spare_list.tcl
	SPARE_ODB=$< SPARE_LIST=$@ $(OPENROAD) scripts/spare_list.tcl 2>&1 | tee $(BUILD)/spare_list.log

# The whole sign-off run on the derivative's final database, then its own checks and its
# hand-off views.
signoff-compact: compact
	{ status=0; \
	  $(SIGNOFF) run signoff/csi_top_compact.toml -D build=$(COMPACT_BUILD) --out $(COMPACT_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) || status=1; \
	  $(COMPACT) compact-checks || status=1; \
	  $(COMPACT) views-compact || status=1; \
	  exit $$status; } 2>&1 | tee build/signoff-compact.log

# Scan shift through every chain, the four-state reset check, the clock targets and
# hold-buffer area on the derivative, and their self-tests.
compact-checks:
	{ status=0; \
	  python3 scripts/scan_shift.py --odb $(COMPACT_BUILD)/final.odb --out build/scan-sim-compact/final || status=1; \
	  X_CHECK_OUT=build/x-check-compact scripts/x_after_reset.sh || status=1; \
	  $(MAKE) clock-report CLOCK_STAGE=final CLOCK_PARASITICS=$(COMPACT_SIGNOFF_OUT)/parasitics || status=1; \
	  $(MAKE) area AREA_STAGE=final || status=1; \
	  exit $$status; } 2>&1 | tee $(COMPACT_BUILD)/compact_checks.log

views-compact:
	$(COMPACT) views VIEWS_BUILD=$(COMPACT_BUILD) VIEWS_SDC=constraints/compact VIEWS_SIGNOFF=$(COMPACT_SIGNOFF_OUT)
