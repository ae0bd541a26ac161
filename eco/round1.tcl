source flow/corners.tcl
source eco/common.tcl
set_thread_count 4

# Round 1 swaps the threshold voltage of cells on failing paths and nothing else. A swap keeps the cell's layout
# and pins, so no net loses its wires, fill stays where it is, and the database is written as the round's final one.
set start build/flow/7_eco
set out build/eco/round1
file mkdir $out
read_db $start.odb
set ::clock_tree_built 1
read_sdc constraints/func_877.sdc
source $kit/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $start.spef
}
set_dont_use [get_lib_cells [lmap pattern $dont_use_patterns {string cat */ $pattern}]]

# Setup is repaired to 5 ps beyond the specification's 27.3 ps of uncertainty, for what sign-off's extraction
# reads apart from the flow's. Hold at each swapped cell's output is kept at 6 ps at both corners, and the round
# fails if hold in func falls under its floor (eco/common.tcl) at either corner.
set setup_margin 5.0
set hold_target 6.0
set_clock_uncertainty -setup [expr {27.3 + $setup_margin}] [get_clocks clk_core]

set report [open $out/round.rpt w]
puts $report [timing_summary "start (setup against $setup_margin ps margin)"]
set masters [instance_masters]
set before [net_pins]

set changes [ranked_repair swap $hold_target 8 $report]

puts $report [timing_summary "after $changes changes (setup against $setup_margin ps margin)"]
set_clock_uncertainty -setup 27.3 [get_clocks clk_core]
puts $report [timing_summary "after $changes changes"]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $report [sta::redirect_string_end]

set misses [hold_floor_misses func_877]
puts $report [format "hold in func_877: fast WNS %.1f ps, slow WNS %.1f ps" [hold_wns fast] [hold_wns slow]]
if {[net_pins] ne $before} {
    error "round 1: a net's pins changed under a Vt swap"
}
close $report
if {[llength $misses]} {
    error "round 1: [join $misses {; }]"
}
write_db $out/7_eco.odb
write_def $out/7_eco.def
write_verilog $out/7_eco.v
