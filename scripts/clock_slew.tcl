source flow/kit.tcl
set_thread_count 4

set limit 60.0
set mode $::env(MODE)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set out [expr {[info exists ::env(SLEW_OUT)] ? $::env(SLEW_OUT) : "build/scripts/clock_slew"}]
file mkdir $out

# corners
set corners {ss SS tt TT ff FF}
define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
    foreach flavour {LVT RVT SLVT} {
        foreach lib [cell_libs $process $flavour] {
            read_liberty -corner $corner $lib
        }
    }
    foreach lib $macro_libs {
        read_liberty -corner $corner $lib
    }
}

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc

# parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
    set parasitics "from $spef"
} elseif {$routed} {
    # Extraction does not annotate the timer, so the result goes through a SPEF file.
    set spef $out/$mode.spef
    set parasitics "extracted"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef
} else {
    set parasitics "placement estimate"
    source $kit/setRC.tcl
    estimate_parasitics -placement
}
if {[info exists spef]} {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $spef
    }
}

# tree pins by structure, from each clock source down to the first register or macro
proc add_tree {net} {
    global tree
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[dict exists $tree $name]} {
            continue
        }
        dict set tree $name $pin
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                dict set tree [get_full_name $output] $output
                set load_net [get_nets -quiet -of_objects $output]
                if {$load_net ne ""} {
                    add_tree $load_net
                }
            }
        }
    }
}

set tree [dict create]
foreach clock [all_clocks] {
    foreach root [get_property $clock sources] {
        set net [[[ord::get_db_block] findBTerm [get_full_name $root]] getNet]
        add_tree [get_nets [$net getName]]
    }
}
if {[dict size $tree] == 0} {
    puts "clock_slew: FAIL: no clock tree found"
    exit 1
}

# every driver in the tree must have parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [lrange [split [string trim [sta::redirect_string_end]] \n] 1 end]
set bare 0
foreach name $unannotated {
    set name [string trim $name]
    if {![dict exists $tree $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [dict get $tree $name]]
    if {$net ne "" && [get_pins -quiet -of_objects $net -filter "direction == input"] ne ""} {
        puts "clock_slew: no parasitics on the net of $name"
        incr bare
    }
}

set unreached 0
foreach pin [all_registers -clock_pins] {
    if {![dict exists $tree [get_full_name $pin]]} {
        puts "clock_slew: register clock pin [get_full_name $pin] is not reached from a clock source"
        incr unreached
    }
}

# worst slew of every pin at every corner
set rows {}
set lines [list "clock_slew $mode: parasitics $parasitics"]
set violations 0
foreach corner [dict keys $corners] {
    set scene [sta::find_scenes $corner]
    set worst 0.0
    set worst_pin ""
    set over 0
    dict for {name pin} $tree {
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                # report_slews only prints, so its per-corner value is read from the vertex
                set value [$vertex slew_scenes_string $edge $scene max 0 2]
                if {![string is double -strict $value]} {
                    puts "clock_slew: FAIL: no slew at $name ($corner): $value"
                    exit 1
                }
                set slew [expr {max($slew, $value)}]
            }
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $limit} {
            incr over
        }
        lappend rows [list $slew $corner $name]
    }
    incr violations $over
    lappend lines [format "clock_slew %s %s: %d pins, worst %.1f ps at %s, %d over %.0f ps" \
        $mode $corner [dict size $tree] $worst $worst_pin $over $limit]
}

lappend lines "worst ten:"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    lappend lines [format "  %7.1f ps  %s  %s" {*}$row]
}
lappend lines "clock_slew $mode: $violations pin-corners over $limit ps"
set report [open $out/$mode.txt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report

if {$violations > 0 || $unreached > 0 || $bare > 0} {
    puts "clock_slew: FAIL: $violations pin-corners over $limit ps, $unreached register clock pins outside the tree,\
        $bare tree nets without parasitics"
    exit 1
}
puts "clock_slew: PASS $mode"
