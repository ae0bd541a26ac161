source flow/corners.tcl
source flow/clock_report.tcl
set round $::env(ROUND)
set dir build/eco_c/round$round
read_db $dir/7_eco.odb
set ::clock_tree_built 1
read_sdc constraints/func_833.sdc

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $dir/7_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $dir/7_eco.spef
}

# func at 833 ps, then shift, whose SDC redefines both clocks
clock_report $dir/7_eco_clock.rpt
file delete $dir/7_eco_timing.rpt
timing_report $dir/7_eco_timing.rpt func
read_sdc constraints/shift.sdc
timing_report $dir/7_eco_timing.rpt shift
set report [open $dir/7_eco_timing.rpt a]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $report [sta::redirect_string_end]
close $report
