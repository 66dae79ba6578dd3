# LEVEL
# csi_top_compact_eco runs the flow's scripts with the derivative's settings below (plan,
# Derivative), and make passes them to every stage through the environment.
ifeq ($(LEVEL),csi_top_compact_eco)
BUILD ?= build/csi_top_compact_eco
SYNTH_LATE_FLOPS := 1
FUNC_SDC := constraints/compact/func.sdc
CORE_WIDTH ?= 2253.60
CORE_HEIGHT ?= 1330.56
PLACE_START := spares
PLACE_DENSITY ?= 0.72
SPARE_PITCH ?= 135.0
LEVEL_VARS := SYNTH_LATE_FLOPS FUNC_SDC CORE_WIDTH CORE_HEIGHT PLACE_START PLACE_DENSITY SPARE_PITCH
# The post-route ECO stage reads the port budgets again on each round's extracted wires
# (flow/eco.tcl, PORT BUDGETS). A setting of that stage alone, it counts only in its
# digest.
ECO_PORT_BUDGETS := extracted
ECO_VARS := ECO_PORT_BUDGETS
# Back-to-back pairs over the target after the ECO stage move to a matching leaf of their
# own clock gate (flow/pairs.tcl), and hold and removal endpoints short in shift get delay
# cells (flow/shift_hold.tcl), two stages between the ECO stage and the finish. A setting
# of the finish alone, it counts only in its digest.
FINISH_START := shift_hold
FINISH_VARS := FINISH_START
FUNC_SDC_FILES := constraints/compact/func.sdc constraints/func.sdc
SHIFT_SDC_FILES := constraints/compact/shift.sdc constraints/shift.sdc
else
$(error LEVEL $(LEVEL) is not built at this commit; each release is built at its own commit (README, Status))
endif
LEVEL_SETTINGS := $(foreach name,$(LEVEL_VARS),$(name)=$($(name)))
ECO_SETTINGS := $(foreach name,$(ECO_VARS),$(name)=$($(name)))
FINISH_SETTINGS := $(foreach name,$(FINISH_VARS),$(name)=$($(name)))
