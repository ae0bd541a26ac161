set step $::env(STEP)
source flow/kit.tcl

# LEF and Liberty read back into a session of their own
if {$step eq "read"} {
    read_lef $tech_lef
    read_lef $::env(LEF)
    set master [[ord::get_db] findMaster fde]
    if {$master eq "NULL"} {
        error "check_views: $::env(LEF) defines no macro fde"
    }
    puts "check_views: macro fde, [llength [$master getMTerms]] pins"
    foreach lib $::env(LIBS) {
        set before [llength [get_lib_cells -quiet */fde]]
        read_liberty $lib
        if {[llength [get_lib_cells -quiet */fde]] != $before + 1} {
            error "check_views: $lib adds no cell fde"
        }
        puts "check_views: cell fde read from $lib"
    }
    exit 0
}

# an SDC view on the routed database, without the project's constraint files
if {$step eq "sdc"} {
    set view_corners {slow}
    source views/corners.tcl
    read_db $::env(ODB)
    read_sdc $::env(SDC)
    puts "check_views: $::env(SDC) read, clocks [lmap clock [all_clocks] {get_name $clock}]"
    exit 0
}

if {$step ne "timing"} {
    error "check_views: unknown step $step"
}
foreach name {CORNER ODB SPEF SDC OUT} {
    if {![info exists ::env($name)]} {
        error "check_views: $name is not set"
    }
}
set corner $::env(CORNER)
set view_corners [list $corner]
source views/corners.tcl
read_db $::env(ODB)

# constraints of the timing model
# write_timing_model sets port delays, loads and derates aside, and the Liberty views come from an SDC without
# driving cells, so the flat timing drops them too, with the clock uncertainty. A path-delay bound on a port turns
# into a plain check in the model, so those bounds go as well.
set keep {current_design create_clock create_generated_clock set_propagated_clock set_case_analysis set_false_path
    set_max_delay set_min_delay set_multicycle_path set_disable_timing set_clock_groups set_max_transition
    set_max_capacitance set_max_fanout}
set drop {set_driving_cell set_load set_timing_derate set_clock_uncertainty set_input_delay set_output_delay
    set_input_transition}
set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file
set command ""
set kept {}
set constant_ports {}
set number 0
foreach line $lines {
    incr number
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} {
        continue
    }
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} {
        continue
    }
    regexp {^(\S+)} $text -> word
    if {$word in $drop} {
        continue
    }
    if {$word ni $keep} {
        error "check_views: $::env(SDC) line $number: unexpected command $word"
    }
    if {$word in {set_max_delay set_min_delay} && [string match "*get_ports*" $text]} {
        continue
    }
    if {$word eq "set_case_analysis"} {
        foreach {match names} [regexp -all -inline {get_ports \{([^\}]*)\}} $text] {
            lappend constant_ports {*}$names
        }
    }
    lappend kept $text
}
if {$command ne ""} {
    error "check_views: $::env(SDC) ends inside a command"
}
set model_sdc [file rootname $::env(OUT)].sdc
set file [open $model_sdc w]
puts $file [join $kept \n]
close $file
read_sdc $model_sdc
read_spef -corner $corner $::env(SPEF)

set clocks [all_clocks]
if {[llength $clocks] == 0} {
    error "check_views: $::env(SDC) defines no clock"
}
set clock_ports {}
foreach clock $clocks {
    dict set clock_ports [get_name $clock] [get_full_name [get_property $clock sources]]
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni [concat [dict values $clock_ports] $constant_ports]} {
        lappend data_inputs $port
    }
}
set rows {}

# insertion delay, rise and fall, at every register and macro clock pin
sta::redirect_string_begin
report_clock_latency -include_internal_latency -scene $corner -digits 4
set text [sta::redirect_string_end]
set clock ""
foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
        continue
    }
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
        set edge [expr {$from eq $to ? $from : "${from}_$to"}]
        continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
        lappend rows [list tree [dict get $clock_ports $clock] $edge min $early]
        lappend rows [list tree [dict get $clock_ports $clock] $edge max $late]
    }
}

# port timing, one clock at a time
# With a zero port delay and no uncertainty, a setup constraint is the period less the slack, a hold constraint
# the negative slack and a clock-to-output delay the period less the slack.
foreach clock $clocks {
    foreach other $clocks {
        if {$other ne $clock} {
            set_false_path -from $clock -to $other
        }
    }
}
foreach clock $clocks {
    set name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $data_inputs
    set_output_delay 0 -clock $clock [all_outputs]
    foreach port $data_inputs {
        foreach edge {rise fall} {
            set setup [get_property $port slack_max_$edge]
            set hold [get_property $port slack_min_$edge]
            if {abs($setup) < 1e20} {
                lappend rows [list setup [get_full_name $port] [dict get $clock_ports $name] $edge \
                    [expr {$period - $setup}]]
            }
            if {abs($hold) < 1e20} {
                lappend rows [list hold [get_full_name $port] [dict get $clock_ports $name] $edge [expr {-$hold}]]
            }
        }
    }
    foreach port [all_outputs] {
        sta::redirect_string_begin
        report_net -digits 4 [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getName]
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance:\s*([-0-9.]+)} $text -> load]} {
            error "check_views: no load on the net of [get_full_name $port]: $text"
        }
        foreach edge {rise fall} {
            set slack [get_property $port slack_max_$edge]
            if {abs($slack) < 1e20} {
                lappend rows [list output [get_full_name $port] [dict get $clock_ports $name] $edge \
                    [expr {$period - $slack}] $load]
            }
        }
    }
    unset_input_delay -clock $clock $data_inputs
    unset_output_delay -clock $clock [all_outputs]
}

set file [open $::env(OUT) w]
foreach row $rows {
    puts $file [join $row " "]
}
close $file
puts "check_views: [llength $rows] flat timing figures at $corner written to $::env(OUT)"
