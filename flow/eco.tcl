source flow/corners.tcl
read_db build/flow/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $kit/setRC.tcl
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */*_ASAP7_75t_R}]
source flow/clock_report.tcl

# Scan enable stays free as in the earlier stages, so that the shift paths keep their hold repair. Scan mode is
# freed too, because repair skips an input under case analysis, and its port net was left unbuffered across the
# die. Both are held constant in every sign-off mode and are never timed.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]

# parasitics
# Extraction does not annotate the timer directly, so the result goes through a SPEF file read for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef build/flow/7_eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/7_eco_before.spef
}
timing_report build/flow/eco_timing_before.rpt func

# net snapshot
# A net whose pins change or move loses its wires, so that the router connects it again from scratch.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

remove_fillers
set before [net_pins]
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 5 -hold_margin 5 -repair_tns 100

# Cells that kept their master are locked while the new and resized ones are legalized, so that as few nets as
# possible lose their wires.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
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
global_route -end_incremental

# route
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc build/flow/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db build/flow/7_eco.odb
write_def build/flow/7_eco.def
write_verilog build/flow/7_eco.v
