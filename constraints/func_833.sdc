# Function mode of the 1.20 GHz speed grade: clk_core at 833 ps.
# 3% of 833 ps is 25.0 ps, below the specification's least clk_core setup uncertainty of 27.3 ps, so that
# figure is given here rather than computed from the period.
# The port budgets (40% in, 45% out) follow the period in fde.sdc.
set core_period 833
set core_setup_uncertainty 27.3

# scan shift is held off so that every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in circuit, so both resets reach the logic only through them.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] fde.sdc]
