# HAND-OFF VIEWS
# GDS, netlists, abstract, Liberty and SPEF at both corners and the SDC of each mode, from
# the final database. The views are checked against what they were made from
# once they are written. Nothing here is committed.
VIEWS_BUILD ?= $(BUILD)
VIEWS_OUT ?= $(VIEWS_BUILD)/views-handoff
VIEWS_SDC ?= constraints
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)
VIEWS_THREADS ?= 2

STA := sta -no_init -exit
VIEWS_ENV := TOP=$(TOP) BUILD=$(VIEWS_BUILD) THREADS=$(VIEWS_THREADS) MACROS="$(MACROS)" \
  VIEWS_ODB=$(VIEWS_BUILD)/final.odb VIEWS_OUT=$(VIEWS_OUT) VIEWS_SDC=$(VIEWS_SDC)
VIEWS_LOGS := $(VIEWS_OUT)/run
VIEW_FILES := $(addprefix $(VIEWS_OUT)/$(TOP),.gds .v _pg.v .lef _slow.spef _fast.spef _slow.lib _fast.lib _func.sdc _shift.sdc)

.PHONY: views views-check views-selftest

views: $(VIEW_FILES)
	$(VIEWS_CHECK)

# WRITERS
$(VIEWS_OUT)/$(TOP).gds: $(VIEWS_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/$(TOP).v $(VIEWS_OUT)/$(TOP)_pg.v $(VIEWS_OUT)/$(TOP).lef &: $(VIEWS_BUILD)/final.odb scripts/views/write_layout_views.tcl
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) $(OPENROAD) scripts/views/write_layout_views.tcl 2>&1 | tee $(VIEWS_LOGS)/layout_views.log > /dev/null

$(VIEWS_OUT)/$(TOP)_slow.spef $(VIEWS_OUT)/$(TOP)_fast.spef &: $(VIEWS_BUILD)/final.odb scripts/views/write_parasitics.tcl $(COMMON)
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) $(OPENROAD) scripts/views/write_parasitics.tcl 2>&1 | tee $(VIEWS_LOGS)/parasitics.log > /dev/null

# One corner a session: with both loaded the fast model takes the slow clock-to-output.
$(VIEWS_OUT)/$(TOP)_%.lib: $(VIEWS_OUT)/$(TOP)_%.spef $(VIEWS_SDC)/func.sdc scripts/views/write_timing_model.tcl $(COMMON)
	$(VIEWS_ENV) VIEWS_CORNER=$* $(OPENROAD) scripts/views/write_timing_model.tcl 2>&1 | tee $(VIEWS_LOGS)/model_$*.log > /dev/null

$(VIEWS_OUT)/$(TOP)_%.sdc: $(VIEWS_SDC)/%.sdc $(VIEWS_OUT)/$(TOP)_slow.spef $(VIEWS_OUT)/$(TOP)_fast.spef scripts/views/write_constraints.tcl $(COMMON)
	$(VIEWS_ENV) VIEWS_MODE=$* $(OPENROAD) scripts/views/write_constraints.tcl 2>&1 | tee $(VIEWS_LOGS)/constraints_$*.log > /dev/null

# CHECKS
# Each view against what it was made from. The GDS is the file that the sign-off run
# judged; the others are read back and compared with the final database, or timed
# against it at the same corner.
VIEWS_CHECKS := $(VIEWS_OUT)/check

VIEWS_CHECK = mkdir -p $(VIEWS_CHECKS); { status=0; \
  python3 scripts/views/check_gds.py --gds $(VIEWS_OUT)/$(TOP).gds --report $(VIEWS_SIGNOFF)/report.json || status=1; \
  $(VIEWS_ENV) VIEWS_NETLIST=$(VIEWS_OUT)/$(TOP).v $(OPENROAD) scripts/views/check_netlist.tcl || status=1; \
  $(VIEWS_ENV) VIEWS_NETLIST=$(VIEWS_OUT)/$(TOP)_pg.v VIEWS_SUPPLIES=1 $(OPENROAD) scripts/views/check_netlist.tcl || status=1; \
  $(VIEWS_ENV) VIEWS_LEF=$(VIEWS_OUT)/$(TOP).lef $(OPENROAD) scripts/views/check_abstract.tcl || status=1; \
  for corner in slow fast; do \
    $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SPEF=$(VIEWS_OUT)/$(TOP)_$$corner.spef VIEWS_CHECK_DIR=$(VIEWS_CHECKS)/parasitics \
      $(OPENROAD) scripts/views/check_parasitics.tcl || status=1; \
    $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SPEF=$(VIEWS_OUT)/$(TOP)_$$corner.spef VIEWS_MODEL=$(VIEWS_OUT)/$(TOP)_$$corner.lib \
      VIEWS_CHECK_DIR=$(VIEWS_CHECKS)/model_$$corner $(OPENROAD) scripts/views/check_timing_model.tcl && \
    $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_MODEL=$(VIEWS_OUT)/$(TOP)_$$corner.lib VIEWS_CHECK_DIR=$(VIEWS_CHECKS)/model_$$corner \
      $(STA) scripts/views/check_timing_model.tcl || status=1; \
  done; \
  for mode in func shift; do \
    $(VIEWS_ENV) VIEWS_SPEF_DIR=$(VIEWS_OUT) VIEWS_SDC_FILE=$(VIEWS_SDC)/$$mode.sdc VIEWS_SDC_IMAGE=$(VIEWS_CHECKS)/$${mode}_source.sdc \
      $(OPENROAD) scripts/views/check_constraints.tcl && \
    $(VIEWS_ENV) VIEWS_SPEF_DIR=$(VIEWS_OUT) VIEWS_SDC_FILE=$(VIEWS_OUT)/$(TOP)_$$mode.sdc VIEWS_SDC_IMAGE=$(VIEWS_CHECKS)/$${mode}_view.sdc \
      VIEWS_SDC_REFERENCE=$(VIEWS_CHECKS)/$${mode}_source.sdc $(OPENROAD) scripts/views/check_constraints.tcl || status=1; \
  done; \
  INPUT_LOGIC_ODB=$(VIEWS_BUILD)/final.odb $(OPENROAD) scripts/views/input_logic.tcl || status=1; \
  exit $$status; } 2>&1 | tee $(VIEWS_OUT)/check.log

views-check:
	$(VIEWS_CHECK)

# SELF-TESTS
# Each own check on a spoiled copy of its view, which it must fail.
SPOILED := $(VIEWS_OUT)/selftest

views-selftest:
	rm -rf $(SPOILED)
	mkdir -p $(SPOILED)
	{ status=0; \
	  cp $(VIEWS_OUT)/$(TOP).gds $(SPOILED)/$(TOP).gds && printf '\0' >> $(SPOILED)/$(TOP).gds && \
	  scripts/expect_fail.sh 'FAIL gds: .* is not the GDS' \
	    python3 scripts/views/check_gds.py --gds $(SPOILED)/$(TOP).gds --report $(VIEWS_SIGNOFF)/report.json || status=1; \
	  sed '0,/^ sg13g2_buf_2 /s// sg13g2_buf_4 /' $(VIEWS_OUT)/$(TOP).v > $(SPOILED)/$(TOP).v && \
	  $(VIEWS_ENV) VIEWS_NETLIST=$(SPOILED)/$(TOP).v scripts/expect_fail.sh 'FAIL netlist: instance .* is sg13g2_buf_4' \
	    $(OPENROAD) scripts/views/check_netlist.tcl || status=1; \
	  sed '/^  PIN core_clk$$/,/^  END core_clk$$/s/RECT  [0-9.]* /RECT  0.48 /' $(VIEWS_OUT)/$(TOP).lef > $(SPOILED)/$(TOP).lef && \
	  $(VIEWS_ENV) VIEWS_LEF=$(SPOILED)/$(TOP).lef scripts/expect_fail.sh 'FAIL abstract: pin core_clk has shapes' \
	    $(OPENROAD) scripts/views/check_abstract.tcl || status=1; \
	  awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	    $(VIEWS_OUT)/$(TOP)_slow.spef > $(SPOILED)/$(TOP)_slow.spef && \
	  $(VIEWS_ENV) VIEWS_CORNER=slow VIEWS_SPEF=$(SPOILED)/$(TOP)_slow.spef VIEWS_CHECK_DIR=$(SPOILED)/parasitics \
	    scripts/expect_fail.sh 'FAIL parasitics: .* drives a load but has no parasitics' $(OPENROAD) scripts/views/check_parasitics.tcl || status=1; \
	  awk '/timing_type : setup_rising/ && !done { armed = 1 } armed && /values\("/ { sub(/values\("[^"]*"\)/, "values(\"9.00000\")"); armed = 0; done = 1 } { print }' \
	    $(VIEWS_OUT)/$(TOP)_slow.lib > $(SPOILED)/$(TOP)_slow.lib && \
	  $(VIEWS_ENV) VIEWS_CORNER=slow VIEWS_SPEF=$(VIEWS_OUT)/$(TOP)_slow.spef VIEWS_MODEL=$(SPOILED)/$(TOP)_slow.lib \
	    VIEWS_CHECK_DIR=$(SPOILED)/model_slow $(OPENROAD) scripts/views/check_timing_model.tcl > $(SPOILED)/model_slow.log 2>&1 && \
	  $(VIEWS_ENV) VIEWS_CORNER=slow VIEWS_MODEL=$(SPOILED)/$(TOP)_slow.lib VIEWS_CHECK_DIR=$(SPOILED)/model_slow \
	    scripts/expect_fail.sh 'FAIL timing model: .* setup slack' $(STA) scripts/views/check_timing_model.tcl || status=1; \
	  sed '0,/^set_input_delay 9.0000 /s//set_input_delay 8.0000 /' $(VIEWS_OUT)/$(TOP)_func.sdc > $(SPOILED)/$(TOP)_func.sdc && \
	  $(VIEWS_ENV) VIEWS_SPEF_DIR=$(VIEWS_OUT) VIEWS_SDC_FILE=$(VIEWS_SDC)/func.sdc VIEWS_SDC_IMAGE=$(SPOILED)/func_source.sdc \
	    $(OPENROAD) scripts/views/check_constraints.tcl > $(SPOILED)/constraints_source.log 2>&1 && \
	  $(VIEWS_ENV) VIEWS_SPEF_DIR=$(VIEWS_OUT) VIEWS_SDC_FILE=$(SPOILED)/$(TOP)_func.sdc VIEWS_SDC_IMAGE=$(SPOILED)/func_view.sdc \
	    VIEWS_SDC_REFERENCE=$(SPOILED)/func_source.sdc scripts/expect_fail.sh 'FAIL constraints: read back .* the source SDC has' \
	    $(OPENROAD) scripts/views/check_constraints.tcl || status=1; \
	  INPUT_LOGIC_ODB=$(VIEWS_BUILD)/final.odb INPUT_LOGIC_SELFTEST=1 \
	    scripts/expect_fail.sh '^input-logic: FAIL br0_rx_re\[0\] is logic, expected direct$$' \
	    $(OPENROAD) scripts/views/input_logic.tcl || status=1; \
	  exit $$status; } 2>&1 | tee $(VIEWS_OUT)/selftest.log

# INPUT LOGIC
# Which inputs meet logic before their first register, traced on the final database and
# compared with the interface specification's list. The views check runs it, and the views
# self-test sees it fail on a spoiled copy; these targets run it alone.
.PHONY: input-logic input-logic-selftest

input-logic:
	@mkdir -p $(VIEWS_OUT)
	INPUT_LOGIC_ODB=$(VIEWS_BUILD)/final.odb $(OPENROAD) scripts/views/input_logic.tcl 2>&1 | tee $(VIEWS_OUT)/input_logic.log

# An inverter pair on br0_rx_re[0], in memory only, must make that bit alone fail.
input-logic-selftest:
	@mkdir -p $(VIEWS_OUT)
	INPUT_LOGIC_ODB=$(VIEWS_BUILD)/final.odb INPUT_LOGIC_SELFTEST=1 \
	  scripts/expect_fail.sh '^input-logic: FAIL br0_rx_re\[0\] is logic, expected direct$$' \
	  $(OPENROAD) scripts/views/input_logic.tcl 2>&1 | tee $(VIEWS_OUT)/input_logic_selftest.log
