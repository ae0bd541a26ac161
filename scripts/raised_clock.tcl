# func at the raised clock, from extracted parasitics, with failing setup paths counted by class
# ODB, SPEF (read for both corners) and OUT name the inputs and the report; SDC defaults to func_877.sdc.
foreach var {ODB SPEF OUT} {
    if {![info exists ::env($var)]} {
        error "raised_clock: $var is not set"
    }
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func_877.sdc"}]
foreach file [list $::env(ODB) $sdc] {
    if {![file exists $file]} {
        error "raised_clock: $file does not exist"
    }
}
if {$::env(SPEF) ne "estimate" && ![file exists $::env(SPEF)]} {
    error "raised_clock: $::env(SPEF) does not exist"
}
source flow/corners.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $sdc
# SPEF=estimate times a placed database with the kit's wire estimate
if {$::env(SPEF) eq "estimate"} {
    source $kit/setRC.tcl
    estimate_parasitics -placement
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF)
    }
}

source scripts/path_class.tcl

set out [open $::env(OUT) w]
puts $out "raised-clock timing, func at [get_property [get_clocks clk_core] period] ps"
puts $out "database $::env(ODB)"
puts $out "parasitics $::env(SPEF)"
puts $out "sdc $sdc"
# instances of the netlist, without fill, taps and decaps
set total_instances 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
        incr total_instances
    }
}
puts $out "instances without fill, taps and decaps $total_instances"

foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $out [format "\n== %s corner: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0]
    array unset count
    array unset wns
    array unset tns
    array unset insts
    array unset worst
    set all_insts [dict create]
    foreach end $ends {
        set slack [get_property $end slack]
        set class [path_class [get_property $end startpoint] [get_property $end endpoint]]
        if {![info exists count($class)]} {
            set count($class) 0
            set wns($class) 0.0
            set tns($class) 0.0
            set insts($class) [dict create]
            set worst($class) ""
        }
        incr count($class)
        if {$slack < $wns($class)} {
            set wns($class) $slack
            set worst($class) "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
        }
        set tns($class) [expr {$tns($class) + $slack}]
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [get_full_name [get_cells -of_objects $pin]]
            dict set insts($class) $inst 1
            dict set all_insts $inst 1
        }
    }
    puts $out [format "failing setup endpoints %d, distinct instances on their worst paths %d (%.2f%% of %d)" \
        [llength $ends] [dict size $all_insts] [expr {100.0 * [dict size $all_insts] / $total_instances}] \
        $total_instances]
    if {$corner eq "slow"} {
        set slow_endpoints [lmap end $ends {get_full_name [get_property $end endpoint]}]
        set slow_classes [lmap end $ends {path_class [get_property $end startpoint] [get_property $end endpoint]}]
        set ranked [lsort -real -index 0 [lmap end $ends class $slow_classes {list [get_property $end slack] $class \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]}]]
        puts $out "five worst endpoints"
        foreach entry [lrange $ranked 0 4] {
            lassign $entry slack class start end
            puts $out [format "  %7.1f ps  %-40s %s -> %s" $slack $class $start $end]
        }
    }
    puts $out [format "%-44s %9s %9s %11s %9s  %s" class endpoints "WNS ps" "TNS ps" instances "worst path"]
    foreach class [lsort [array names count]] {
        puts $out [format "%-44s %9d %9.1f %11.1f %9d  %s" $class $count($class) $wns($class) $tns($class) \
            [dict size $insts($class)] $worst($class)]
    }
}

puts $out "\n== worst setup paths, slow corner"
close $out
sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
set text [sta::redirect_string_end]
set out [open $::env(OUT) a]
puts $out $text

# Reach of Vt swaps: every LVT cell on the worst path of a failing endpoint at the slow corner goes to its SLVT
# twin, and the endpoints' worst paths are found again until none holds an LVT cell left to swap, first for the
# logic alone and then for the registers too. Each class is then timed again. Only twins that the ECO may use are
# taken, and the swaps are made in this session only. A swap leaves earlier path ends stale, so the endpoints are
# found again by name.
proc endpoint_path {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    return [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
}

proc class_slacks {endpoints classes} {
    set result [dict create]
    foreach name $endpoints class $classes {
        dict lappend result $class [get_property [endpoint_path $name] slack]
    }
    return $result
}

proc swap_to_slvt {endpoints sequential_too} {
    set count 0
    for {set step 1} {$step <= 20} {incr step} {
        set cells [dict create]
        foreach name $endpoints {
            set path [endpoint_path $name]
            if {[get_property $path slack] >= 0} {
                continue
            }
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {![regexp {^(.+)_ASAP7_75t_L$} $master -> base] || [string match fake* $master]} {
                    continue
                }
                if {[string match {*x1p*} $base] || [string match {*xp*} $base] || [string match DFFHQx4* $base]} {
                    continue
                }
                if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} {
                    continue
                }
                if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential] && !$sequential_too} {
                    continue
                }
                dict set cells [get_full_name $cell] ${base}_ASAP7_75t_SL
            }
        }
        if {[dict size $cells] == 0} {
            break
        }
        dict for {name twin} $cells {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
        }
        incr count [dict size $cells]
    }
    return $count
}

set before [class_slacks $slow_endpoints $slow_classes]
set logic_swaps [swap_to_slvt $slow_endpoints 0]
set logic [class_slacks $slow_endpoints $slow_classes]
set logic_hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
set register_swaps [swap_to_slvt $slow_endpoints 1]
set registers [class_slacks $slow_endpoints $slow_classes]
set register_hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]

proc class_figures {slacks} {
    set failing 0
    set worst [lindex $slacks 0]
    set total 0.0
    foreach slack $slacks {
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        set worst [expr {min($worst, $slack)}]
    }
    return [list $failing $worst $total]
}

puts $out [format "\n== reach of Vt swaps on the failing paths, slow corner: %d logic cells, then %d cells more with the registers, to SLVT" \
    $logic_swaps $register_swaps]
puts $out [format "fast hold WNS after the logic swaps %.1f ps, after the register swaps too %.1f ps" \
    $logic_hold $register_hold]
puts $out [format "%-44s %9s | %26s | %26s" class "WNS ps" "logic SLVT: fail WNS TNS" "and registers: fail WNS TNS"]
foreach class [lsort [dict keys $before]] {
    lassign [class_figures [dict get $before $class]] - start_wns
    lassign [class_figures [dict get $logic $class]] logic_failing logic_wns logic_tns
    lassign [class_figures [dict get $registers $class]] register_failing register_wns register_tns
    puts $out [format "%-44s %9.1f | %6d %9.1f %9.1f | %6d %9.1f %9.1f" $class $start_wns \
        $logic_failing $logic_wns $logic_tns $register_failing $register_wns $register_tns]
}

close $out
puts "raised_clock: report in $::env(OUT)"
