source flow/corners.tcl
source eco/common.tcl
source eco/c_common.tcl
set_thread_count 4

# Revision C's round 1 swaps the threshold voltage of cells on failing paths at 833 ps, single logic cells
# first, then a whole path's logic cells together, then registers, and nothing else. A swap keeps the cell's layout and pins, so no net loses its wires and the database
# is written as the round's final one.
set start build/eco/round1/7_eco
set out build/eco_c/round1
file mkdir $out
read_db $start.odb
set ::clock_tree_built 1
read_sdc constraints/func_833.sdc
source $kit/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $start.spef
}
set_dont_use [get_lib_cells [lmap pattern $dont_use_patterns {string cat */ $pattern}]]

# margins as in revision B's round: setup 5 ps beyond the 27.3 ps of uncertainty, hold 6 ps at the fast corner
set setup_margin 5.0
set hold_target 6.0
set_clock_uncertainty -setup [expr {27.3 + $setup_margin}] [get_clocks clk_core]

set report [open $out/round.rpt w]
puts $report [timing_summary "start (setup against $setup_margin ps margin)"]
set masters [instance_masters]
set before [net_pins]

set logic [ranked_repair swap $hold_target 8 $report]
incr logic [path_swaps $hold_target 6 $report]
set registers [register_swaps $hold_target 6 $report]
puts $report [timing_summary "after $logic logic and $registers register swaps (setup against $setup_margin ps margin)"]

# A register's scan output is timed only in shift mode, so hold there is checked after the swaps.
set reverted [shift_backout $masters $hold_target $report]
set misses [hold_floor_misses shift]

read_sdc constraints/func_833.sdc
set_clock_uncertainty -setup [expr {27.3 + $setup_margin}] [get_clocks clk_core]
puts $report [timing_summary "after the back-out (setup against $setup_margin ps margin)"]
set_clock_uncertainty -setup 27.3 [get_clocks clk_core]
puts $report [timing_summary "round 1, func at 833 ps"]
puts $report [format "hold in func_833: fast WNS %.1f ps, slow WNS %.1f ps" [hold_wns fast] [hold_wns slow]]
lappend misses {*}[hold_floor_misses func_833]
set changed 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters [$inst getName]]} {
        incr changed
    }
    if {[string match *_ASAP7_75t_SL $master] && ![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        incr slvt
    }
}
puts $report "round 1: $changed instances changed against revision B, $slvt SLVT cells without fill, taps and decaps"
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $report [sta::redirect_string_end]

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
