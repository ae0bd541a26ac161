# the five worst setup endpoints of each path group at the slow corner, and hold endpoints at the fast corner, with
# their classes. ODB, SPEF, FUNC (the function mode's SDC) and OUT name the inputs and the report.
foreach var {ODB SPEF FUNC OUT} {
    if {![info exists ::env($var)]} {
        error "worst_paths: $var is not set"
    }
}
foreach file [list $::env(ODB) $::env(SPEF) $::env(FUNC) constraints/shift.sdc] {
    if {![file exists $file]} {
        error "worst_paths: $file does not exist"
    }
}
source flow/corners.tcl
source scripts/path_class.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}

proc worst_list {out delay corner} {
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 5 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        set stop [get_property $end endpoint]
        puts $out [format "  %8.1f ps  %-40s %s -> %s" [get_property $end slack] [path_class $start $stop] \
            [get_full_name $start] [get_full_name $stop]]
    }
}

set out [open $::env(OUT) w]
puts $out "database $::env(ODB), parasitics $::env(SPEF)"
puts $out "func ($::env(FUNC)), setup, slow corner"
worst_list $out max slow
puts $out "func, hold, fast corner"
worst_list $out min fast
read_sdc constraints/shift.sdc
puts $out "shift, hold, fast corner"
worst_list $out min fast
close $out
puts "worst_paths: report in $::env(OUT)"
