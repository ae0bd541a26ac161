# Slack is read from the worst paths themselves: after cells are replaced in place, the timer's cached worst
# slack of a scene was seen to stay at -508.7 ps while no endpoint failed.
proc timing_summary {label} {
    set failing [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0]
    set total 0.0
    foreach path_end $failing {
        set total [expr {$total + 1e12 * [$path_end slack]}]
    }
    set setup [lmap path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1] {$path_end slack}]
    set hold [lmap path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1] {$path_end slack}]
    return [format "%s: slow setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints; fast hold WNS %.1f ps" $label \
        [expr {1e12 * [tcl::mathfunc::min {*}$setup]}] $total [llength $failing] \
        [expr {1e12 * [tcl::mathfunc::min {*}$hold]}]]
}

# Hold floors in ps beyond the specification's 8 ps of hold uncertainty, which the closing swaps and every ECO round
# must leave at each corner. Sign-off extracts the layout afresh; at the slow corner the flow's hold and sign-off's
# agreed (run 28: 8.9 ps in the routed database's report and at sign-off), so 2 ps is kept there, and the fast
# corner keeps the 5 ps of the earlier stages.
set ::hold_floor [dict create fast 5.0 slow 2.0]

# worst hold slack in ps at one corner in the loaded mode
proc hold_wns {corner} {
    set hold [lmap path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {$path_end slack}]
    return [expr {1e12 * [tcl::mathfunc::min {*}$hold]}]
}

# the corners of the loaded mode whose hold is under its floor, as text; empty if none
proc hold_floor_misses {mode} {
    set misses {}
    foreach corner {fast slow} {
        set wns [hold_wns $corner]
        if {$wns < [dict get $::hold_floor $corner]} {
            lappend misses [format "hold %.1f ps at the %s corner in %s (floor %.1f ps)" $wns $corner $mode \
                [dict get $::hold_floor $corner]]
        }
    }
    return $misses
}

proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
    return $name
}

# A net whose pins change, move or change shape loses its wires and its global route, so that both are made
# again. A Vt swap keeps the cell's layout, so the master counts without its flavour.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[footprint [[$inst getMaster] getName]]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

proc guide_list {net} {
    set list {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend list [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $list
}

proc net_guides {} {
    set guides [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set guides [$net getName] [guide_list $net]
        }
    }
    return $guides
}

# sizes and flavours
# The same function in the flavour given, next larger drive first, leaving out the flow's dont-use cells.
set ::dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R}
proc usable {name} {
    foreach pattern $::dont_use_patterns {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

proc larger_cells {lib_cell flavour} {
    set name [get_name $lib_cell]
    if {![regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(L|SL)$} $name -> family drive]} {
        return {}
    }
    set area [get_property $lib_cell area]
    set larger {}
    foreach candidate [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
        if {![usable [get_name $candidate]] || [get_property $candidate area] <= $area} {
            continue
        }
        lappend larger [list [get_property $candidate area] [get_name $candidate]]
    }
    return [lmap entry [lsort -real -index 0 -unique $larger] {lindex $entry 1}]
}

# the changes open to one cell: the same size in SLVT (swap), the next larger size and that size in SLVT (size)
proc cell_options {master kinds} {
    set lib_cell [lindex [get_lib_cells */$master] 0]
    set options {}
    if {"swap" in $kinds && [regexp {^(.+)_ASAP7_75t_L$} $master -> base]} {
        set swap [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {[llength $swap] && [usable ${base}_ASAP7_75t_SL]} {
            lappend options ${base}_ASAP7_75t_SL
        }
    }
    if {"size" ni $kinds} {
        return $options
    }
    regexp {_ASAP7_75t_(L|SL)$} $master -> flavour
    set larger [lindex [larger_cells $lib_cell $flavour] 0]
    if {$larger ne ""} {
        lappend options $larger
        if {$flavour eq "L"} {
            set base [footprint $larger]
            if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} {
                lappend options ${base}_ASAP7_75t_SL
            }
        }
    }
    return $options
}

proc set_master {name master} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# the pins that drive the cell's inputs, whose slack a larger input load must not lower
proc input_drivers {name} {
    set drivers {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
        }
    }
    return $drivers
}

# Each failing endpoint's worst path gives its deficit and its cells. Clock tree cells, registers and macros are
# left alone: a register's flavour also moves its scan path, which this session does not time. Each cell's
# changes are tried in turn, and its gain is the setup slack won at its output pin on the path at the slow
# corner, provided hold at that pin stays at the target at the fast corner and the slack of the pins driving its
# inputs does not fall (a larger cell loads every other branch of its input nets). The changes are then taken in the
# order of the endpoints that each repairs (its gain closes their remaining deficit), ties going to the larger
# sum of deficit recovered, until no endpoint is left or no change gains. Each change touches one instance, so
# this ranks by endpoints repaired per instance touched. Timing is updated after each pass, and the next pass
# starts from the paths that are then worst.
proc ranked_repair {kinds hold_target passes report} {
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0]
        if {[llength $paths] == 0} {
            break
        }
        set deficit [dict create]
        set on_path [dict create]
        foreach path_end $paths {
            set endpoint [get_full_name [$path_end pin]]
            dict set deficit $endpoint [expr {-1e12 * [$path_end slack]}]
            foreach pin [[$path_end path] pins] {
                if {![$pin is_driver] || [$pin is_top_level_port]} {
                    continue
                }
                set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
                if {[$master isBlock] || [$master isSequential]} {
                    continue
                }
                set net [[sta::sta_to_db_pin $pin] getNet]
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                    continue
                }
                dict lappend on_path [get_full_name $pin] $endpoint
            }
        }

        # gain and hold of each change, one at a time
        set best [dict create]
        set tried 0
        set started [clock seconds]
        dict for {pin_name endpoints} $on_path {
            if {[incr tried] % 200 == 0} {
                puts "eco: pass $pass, $tried of [dict size $on_path] cells tried in [expr {[clock seconds] - $started}] s"
            }
            set pin [get_pins $pin_name]
            set name [get_full_name [$pin instance]]
            set master [get_property [get_cells $name] ref_name]
            set slack [get_property $pin slack_max]
            set drivers [input_drivers $name]
            set driver_slacks [lmap driver $drivers {get_property $driver slack_max}]
            foreach option [cell_options $master $kinds] {
                set_master $name $option
                set gain [expr {[get_property $pin slack_max] - $slack}]
                set hold [get_property $pin slack_min]
                set loaded 0
                foreach driver $drivers before $driver_slacks {
                    if {[get_property $driver slack_max] < $before - 0.05} {
                        set loaded 1
                    }
                }
                set_master $name $master
                if {$hold < $hold_target || $gain <= 0.05 || $loaded} {
                    continue
                }
                # a swap keeps the footprint and the wires, so it stands unless a resize gains a quarter more
                set same [expr {[footprint $option] eq [footprint $master]}]
                if {[dict exists $best $pin_name]} {
                    lassign [dict get $best $pin_name] held_option held_gain held_same
                    set better [expr {$same && !$held_same ? $gain * 1.25 >= $held_gain : \
                        (!$same && $held_same ? $gain >= 1.25 * $held_gain : $gain > $held_gain)}]
                    if {!$better} {
                        continue
                    }
                }
                dict set best $pin_name [list $option $gain $same]
            }
        }

        # greedy choice
        set taken 0
        set repaired 0
        set used [dict create]
        while {[dict size $best] > 0} {
            set top ""
            set top_score {-1 -1}
            dict for {pin_name entry} $best {
                lassign $entry option gain
                set count 0
                set recovered 0.0
                foreach endpoint [dict get $on_path $pin_name] {
                    set left [dict get $deficit $endpoint]
                    if {$left <= 0} {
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
                    set top $pin_name
                    set top_score [list $count $recovered]
                }
            }
            if {$top eq ""} {
                break
            }
            lassign [dict get $best $top] option gain
            dict unset best $top
            set name [get_full_name [[get_pins $top] instance]]
            if {[dict exists $used $name]} {
                continue
            }
            dict set used $name 1
            set master [get_property [get_cells $name] ref_name]
            set_master $name $option
            puts $report [format "pass %d: %s %s -> %s, %.1f ps, repairs %d, recovers %.1f ps" $pass $name $master \
                $option $gain {*}$top_score]
            foreach endpoint [dict get $on_path $top] {
                dict set deficit $endpoint [expr {[dict get $deficit $endpoint] - $gain}]
            }
            incr taken
            incr repaired [lindex $top_score 0]
        }
        incr total $taken
        puts $report [timing_summary "pass $pass: [llength $paths] endpoints failing at its start, $taken changes, $repaired repaired by estimate"]
        flush $report
        if {$taken == 0} {
            break
        }
    }
    return $total
}

# Cells that kept their footprint are locked while the resized ones are legalized, so that as few nets as
# possible change.
proc legalize_changed {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [footprint [dict get $masters $name]] eq [footprint [[$inst getMaster] getName]]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {2000 400}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Nets whose pins changed or moved lose their wires, and every other net keeps its wires and gets back the guides
# it was routed in, since the incremental global route gives new guides to nets it did not need to touch.
proc reroute_changed {before kept_guides out} {
    set block [ord::get_db_block]
    set after [net_pins]
    set touched 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    puts "eco: $touched nets changed and lost their wires"
    global_route -end_incremental -congestion_report_file $out/congestion.rpt

    set restored 0
    dict for {name guides} $kept_guides {
        if {[dict exists $after $name] && [dict get $before $name] ne [dict get $after $name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL" || [guide_list $net] eq $guides} {
            continue
        }
        $net clearGuides
        foreach entry $guides {
            lassign $entry layer via_layer x_low y_low x_high y_high congested jumper connected
            set box [odb::Rect]
            $box init $x_low $y_low $x_high $y_high
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $connected
        }
        incr restored
    }
    puts "eco: $restored nets that keep their wires got their guides back"
}
