source flow/corners.tcl
read_db build/flow/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $kit/setRC.tcl
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */*_ASAP7_75t_R}]
source flow/clock_report.tcl

# Scan enable and scan mode stay free as in the earlier stages, so that the shift paths keep their hold repair.
# Both are held constant in every sign-off mode and are never timed.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]

# parasitics
# Extraction orders every wire of the database in place. Kept and streamed, the reordered wires lost M2 at via
# ends in the GDS (run 16: 30 shapes missing, 31,674 V1 enclosure errors), so the parasitics come from the
# routing stage's report, which extracts in a session of its own.
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/6_final.spef
}
# Only the functional mode is reported here: the SDC files add to what was read before, so the repair that follows
# must not see the shift mode's constraints.
file delete build/flow/eco_timing_before.rpt
timing_report build/flow/eco_timing_before.rpt func

set block [ord::get_db_block]
set slow_scene [sta::find_scenes slow]
proc pin_slew {pin scene} {
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 2])}]
        }
    }
    return $slew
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
            regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
            lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/$footprint"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# guides of every net, to be put back on the nets that keep their wires
proc net_guides {} {
    set guides [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set list {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend list [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set guides [$net getName] $list
    }
    return $guides
}

remove_fillers
set before [net_pins]
set kept_guides [net_guides]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# clock tree
# Every pin of the clock tree is to read at most 60 ps at the slow corner (specification, Clock tree). On the routed
# database the far loads of a few upper tree nets can read more: where a BUFx24 with 26 ps at its output drives tree
# buffers over 119 um of wire, mostly on M4, the wire's resistance sets the slew (82 ps at the farthest in run 28),
# and a larger driver does not shorten the wire. A copy of the driver on the net above would lengthen that net
# instead. So every load that reads over the target, on any tree net, goes to a repeater on its own
# net: the slow load farthest from the driver and every other slow load within 50 um of it form a group, and a
# buffer of the driver's size (BUFx16f where the driver is not a buffer), its input on the same net, drives the
# group. It stands on the line from the driver to the group's centre, at the point where the larger of two wire
# delay estimates is least: the Elmore delay of its input wire, which carries its one pin, and that of its output
# wire, taken as the farthest load's distance times half the wire to every load of the group plus the group's
# pins. A pin counts as 13 um of wire (2.4 fF at a tree buffer's input against 0.19 fF/um on M4). A single far
# load gets its repeater half way, and a large group one near its centre. The target lies 10 ps under the limit,
# since the whole-block route that follows routes every wire again.
set clock_slew_target 50.0
set group_reach 50.0
set dbu [$block getDbUnitsPerMicron]
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
# the slews are all read before the first edit
set slow_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set slow {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set slew [pin_slew [get_pins [$iterm getName]] $slow_scene]
            if {$slew > $clock_slew_target} {
                lappend slow [list $iterm $slew]
            }
        }
    }
    if {[llength $slow] > 0} {
        lappend slow_nets [list $net $driver $slow]
    }
}
set repeaters 0
foreach entry $slow_nets {
    lassign $entry net driver slow
    if {$driver eq ""} {
        puts [format "eco: %s has %d loads over %.0f ps and no driving cell, left as it is" [$net getName] \
            [llength $slow] $clock_slew_target]
        continue
    }
    set master [$driver getMaster]
    if {![string match BUFx* [$master getName]]} {
        set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    }
    lassign [centre $driver] driver_x driver_y
    set far {}
    foreach load $slow {
        lassign [centre [[lindex $load 0] getInst]] x y
        lappend far [list {*}$load $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set far [lsort -real -decreasing -index 4 $far]
    while {[llength $far] > 0} {
        lassign [lindex $far 0] seed_iterm seed_slew seed_x seed_y
        set group {}
        set rest {}
        foreach load $far {
            lassign $load iterm slew x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_reach * $dbu} {
                lappend group $load
            } else {
                lappend rest $load
            }
        }
        set far $rest
        set repeater [odb::dbInst_create $block $master eco_clock_$repeaters]
        set output [odb::dbNet_create $block eco_clock_net_$repeaters]
        incr repeaters
        $output setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $output
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            lassign $load iterm slew x y
            puts [format "eco: %s reads %.1f ps on %s, moved to repeater %s" [$iterm getName] $slew [$net getName] \
                [$repeater getName]]
            $iterm disconnect
            $iterm connect $output
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        set pin_um 13.0
        set best ""
        for {set step 1} {$step <= 20} {incr step} {
            set fraction [expr {$step / 20.0}]
            set x [expr {$driver_x + $fraction * ($centre_x - $driver_x)}]
            set y [expr {$driver_y + $fraction * ($centre_y - $driver_y)}]
            set input [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
            set reach 0.0
            set spread 0.0
            foreach load $group {
                lassign $load iterm slew load_x load_y
                set length [expr {(abs($load_x - $x) + abs($load_y - $y)) / $dbu}]
                set reach [expr {max($reach, $length)}]
                set spread [expr {$spread + $length}]
            }
            set cost [expr {max($input * ($input / 2.0 + $pin_um),
                                $reach * ($spread / 2.0 + $pin_um * [llength $group]))}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y $fraction]
            }
        }
        lassign $best cost x y fraction
        puts [format "eco: repeater %s of %s at %.0f%% of the way to its %d loads" [$repeater getName] \
            [$net getName] [expr {100 * $fraction}] [llength $group]]
        set box [$repeater getBBox]
        $repeater setLocation [expr {int($x) - [$box getDX] / 2}] [expr {int($y) - [$box getDY] / 2}]
        $repeater setPlacementStatus PLACED
    }
}
puts "eco: $repeaters repeaters drive the clock loads that read over [format %.0f $clock_slew_target] ps"

# repair
# The nets that the edits touch lose their extracted parasitics, and the timer reads them without wires until they
# are routed. Hold is repaired to 8 ps, so that sign-off keeps the 5 ps that the specification's timing section
# asks for beyond the uncertainty, and setup to 10 ps, the base's headroom for the raised clock. Sign-off read
# 331 ps on a net that this extraction reads under the limit of 320 ps, so slew and capacitance keep the 10%
# margin of the global route stage.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 10 -hold_margin 8 -repair_tns 100

# Cells that kept their footprint (a Vt swap keeps it) are locked while the new and resized ones are legalized,
# so that as few nets as possible change.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    if {[dict exists $masters $name] && [regsub {_ASAP7_75t_(L|R|SL)$} [dict get $masters $name] {}] eq $footprint
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: $added cells added, $resized cells resized"
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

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
global_route -end_incremental -congestion_report_file build/flow/congestion_eco.rpt

# Once the global router has loaded the routes of a routed database (as grt::have_routes does), its incremental
# route also gives new guides to nets it did not need to touch: 23,039 nets on run 13's routed database with no
# edit at all. Their kept wires would then lie outside their guides, so every net that keeps its wires gets back
# the guides it was routed in.
set restored 0
dict for {name guides} $kept_guides {
    if {[dict exists $after $name] && [dict get $before $name] ne [dict get $after $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set now {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend now [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {$now eq $guides} {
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

# A net that shares its name with an instance makes the SPEF ambiguous, as in the fill stage.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "eco: $renamed nets renamed apart from instances"

write_db build/flow/7_1_eco.odb

# timing of the edits, on the extracted parasitics where a net kept them and without wires where it did not
mode_reports build/flow/eco_timing_edits.rpt
