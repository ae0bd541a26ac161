# Revision C's rounds use the procedures of eco/common.tcl, which stays as revision B's round 1 read it, and add
# Vt swaps of registers and the hold back-out in shift mode.

proc db_master {pin} {
    return [[sta::sta_to_db_inst [$pin instance]] getMaster]
}

proc swap_twin {master} {
    if {![regexp {^(.+)_ASAP7_75t_L$} $master -> base]} {
        return ""
    }
    set twin ${base}_ASAP7_75t_SL
    if {![usable $twin] || ![llength [get_lib_cells -quiet */$twin]]} {
        return ""
    }
    return $twin
}

# Registers on the failing paths go to SLVT, which shortens the launching register's clock to output and the
# capturing register's setup. A register's gain is the setup slack won at its output pin for the endpoints it
# launches and at its data pin for the endpoint it captures. The swap is taken only while hold at both pins stays
# at the target at the fast corner. The ranking is that of ranked_repair, by endpoints repaired.
proc register_swaps {hold_target passes report} {
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0]
        if {[llength $paths] == 0} {
            break
        }
        set deficit [dict create]
        # register instance -> list of {endpoint role pin}
        set roles [dict create]
        foreach path_end $paths {
            set endpoint [get_full_name [$path_end pin]]
            dict set deficit $endpoint [expr {-1e12 * [$path_end slack]}]
            foreach pin [[$path_end path] pins] {
                if {![$pin is_driver] || [$pin is_top_level_port]} {
                    continue
                }
                set master [db_master $pin]
                if {[$master isSequential] && ![$master isBlock]} {
                    dict lappend roles [get_full_name [$pin instance]] [list $endpoint launch [get_full_name $pin]]
                    break
                }
            }
            set end_pin [$path_end pin]
            if {![$end_pin is_top_level_port]} {
                set master [db_master $end_pin]
                if {[$master isSequential] && ![$master isBlock]} {
                    dict lappend roles [get_full_name [$end_pin instance]] [list $endpoint capture $endpoint]
                }
            }
        }

        set best [dict create]
        dict for {name entries} $roles {
            set master [get_property [get_cells $name] ref_name]
            set twin [swap_twin $master]
            if {$twin eq ""} {
                continue
            }
            set pins [lsort -unique [lmap entry $entries {lindex $entry 2}]]
            set before [dict create]
            foreach pin_name $pins {
                dict set before $pin_name [get_property [get_pins $pin_name] slack_max]
            }
            set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
            set data [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"]
            set drivers [input_drivers $name]
            set driver_slacks [lmap driver $drivers {get_property $driver slack_max}]
            set_master $name $twin
            set gains [dict create]
            foreach pin_name $pins {
                dict set gains $pin_name [expr {[get_property [get_pins $pin_name] slack_max] - [dict get $before $pin_name]}]
            }
            set hold [tcl::mathfunc::min {*}[lmap pin [concat $outputs $data] {
                set slack [get_property $pin slack_min]
                expr {[string is double -strict $slack] ? $slack : 1e9}
            }]]
            set loaded 0
            foreach driver $drivers slack $driver_slacks {
                if {[get_property $driver slack_max] < $slack - 0.05} {
                    set loaded 1
                }
            }
            set_master $name $master
            if {$hold < $hold_target || $loaded} {
                continue
            }
            set endpoint_gains {}
            foreach entry $entries {
                lassign $entry endpoint role pin_name
                lappend endpoint_gains $endpoint [dict get $gains $pin_name]
            }
            dict set best $name [list $twin $endpoint_gains]
        }

        set taken 0
        set repaired 0
        while {[dict size $best] > 0} {
            set top ""
            set top_score {-1 -1}
            dict for {name entry} $best {
                lassign $entry twin endpoint_gains
                set count 0
                set recovered 0.0
                foreach {endpoint gain} $endpoint_gains {
                    set left [dict get $deficit $endpoint]
                    if {$left <= 0 || $gain <= 0.05} {
                        continue
                    }
                    if {$gain >= $left} {
                        incr count
                    }
                    set recovered [expr {$recovered + min($gain, $left)}]
                }
                if {$recovered <= 0} {
                    continue
                }
                if {$count > [lindex $top_score 0] || ($count == [lindex $top_score 0] && $recovered > [lindex $top_score 1])} {
                    set top $name
                    set top_score [list $count $recovered]
                }
            }
            if {$top eq ""} {
                break
            }
            lassign [dict get $best $top] twin endpoint_gains
            dict unset best $top
            set master [get_property [get_cells $top] ref_name]
            set_master $top $twin
            puts $report [format "register pass %d: %s %s -> %s, repairs %d, recovers %.1f ps" $pass $top $master $twin \
                {*}$top_score]
            foreach {endpoint gain} $endpoint_gains {
                if {$gain > 0} {
                    dict set deficit $endpoint [expr {[dict get $deficit $endpoint] - $gain}]
                }
            }
            incr taken
            incr repaired [lindex $top_score 0]
        }
        incr total $taken
        puts $report [timing_summary "register pass $pass: [llength $paths] endpoints failing at its start, $taken swaps, $repaired repaired by estimate"]
        flush $report
        if {$taken == 0} {
            break
        }
    }
    return $total
}

# Hold in shift mode at both corners: every cell that this round changed on a path under the target at either
# corner goes back to its start master, until no such path holds a changed cell. The shift SDC stays loaded
# afterwards.
proc shift_backout {masters hold_target report} {
    read_sdc constraints/shift.sdc
    set reverted {}
    for {set step 1} {$step <= 20} {incr step} {
        # instance names are read from each corner's path ends before the next search, which leaves them stale
        set names {}
        foreach corner {fast slow} {
            foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max $hold_target] {
                foreach pin [[$path_end path] pins] {
                    if {![$pin is_top_level_port]} {
                        lappend names [get_full_name [$pin instance]]
                    }
                }
            }
        }
        set back [dict create]
        foreach name [lsort -unique $names] {
            if {[dict exists $masters $name] && [get_property [get_cells $name] ref_name] ne [dict get $masters $name]} {
                dict set back $name [dict get $masters $name]
            }
        }
        if {[dict size $back] == 0} {
            break
        }
        dict for {name master} $back {
            puts $report "shift hold under $hold_target ps: $name back to $master"
            set_master $name $master
            lappend reverted $name
        }
    }
    puts $report [format "shift: %d changes backed out, fast hold WNS %.1f ps, slow hold WNS %.1f ps" \
        [llength $reverted] [hold_wns fast] [hold_wns slow]]
    flush $report
    return $reverted
}

# Where single swaps no longer gain, because a larger input pin slows the other branches of its driver or no one
# cell on a path gains alone, the LVT logic cells on a failing endpoint's worst path go to SLVT together. The
# group is kept when the endpoint's slack rises and hold at every swapped cell's output stays at the target at the
# fast corner, and otherwise goes back. Endpoints whose paths need the fewest swaps go first.
proc path_swaps {hold_target passes report} {
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0]
        if {[llength $paths] == 0} {
            break
        }
        set groups {}
        foreach path_end $paths {
            set cells {}
            foreach pin [[$path_end path] pins] {
                if {![$pin is_driver] || [$pin is_top_level_port]} {
                    continue
                }
                set master [db_master $pin]
                if {[$master isBlock] || [$master isSequential]} {
                    continue
                }
                set net [[sta::sta_to_db_pin $pin] getNet]
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                    continue
                }
                set name [get_full_name [$pin instance]]
                set twin [swap_twin [$master getName]]
                if {$twin ne ""} {
                    lappend cells [list $name [$master getName] $twin [get_full_name $pin]]
                }
            }
            if {[llength $cells]} {
                lappend groups [list [llength $cells] [get_full_name [$path_end pin]] $cells]
            }
        }

        set taken 0
        set kept 0
        foreach group [lsort -integer -index 0 $groups] {
            lassign $group - endpoint cells
            set pin [get_pins -quiet $endpoint]
            if {$pin eq ""} {
                set pin [get_ports $endpoint]
            }
            set before [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]
            if {$before >= 0} {
                continue
            }
            set swapped {}
            foreach cell $cells {
                lassign $cell name master twin
                if {[get_property [get_cells $name] ref_name] eq $master} {
                    set_master $name $twin
                    lappend swapped $cell
                }
            }
            if {[llength $swapped] == 0} {
                continue
            }
            set after [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]
            set hold [tcl::mathfunc::min {*}[lmap cell $swapped {
                set slack [get_property [get_pins [lindex $cell 3]] slack_min]
                expr {[string is double -strict $slack] ? $slack : 1e9}
            }]]
            if {$after <= $before + 0.05 || $hold < $hold_target} {
                foreach cell $swapped {
                    set_master [lindex $cell 0] [lindex $cell 1]
                }
                continue
            }
            foreach cell $swapped {
                puts $report "path pass $pass: [lindex $cell 0] [lindex $cell 1] -> [lindex $cell 2] for $endpoint"
            }
            incr taken [llength $swapped]
            incr kept
        }
        incr total $taken
        puts $report [timing_summary "path pass $pass: [llength $paths] endpoints failing at its start, $taken swaps on $kept paths"]
        flush $report
        if {$taken == 0} {
            break
        }
    }
    return $total
}
