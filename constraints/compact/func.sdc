# The base's functional constraints with the derivative's hold uncertainty and data
# transition limit (plan, Derivative), which are the production stepping's.
source constraints/func.sdc

# CLOCKS
set_clock_uncertainty -hold 0.06 [get_clocks {core_clk fab_clk}]

# LIMITS
set_max_transition 0.75 [current_design]
