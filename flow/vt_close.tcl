source flow/corners.tcl
source eco/common.tcl
set_thread_count 4

# Closing swaps on the routed database
# The post-route route routes the whole block again, which moves the routes of about 40% of the nets (run 28:
# 59,728 of 146,689 nets differ from the routed database before the edits), so the last few picoseconds are
# closed here by threshold swaps alone, which keep every cell's layout, pin and wire: the slack read here is the
# slack of the final database. Setup: logic cells on paths under the margin go from LVT to SLVT by the ranking of
# the timing ECO (eco/common.tcl, ranked_repair), each kept only while hold at its output stays at the target.
# Hold: where a path is under the target, at the fast corner and then at the slow one, in func and then in shift, its
# launching register goes from LVT to RVT, whose clock-to-output is longer; where neither register of the path may,
# the launching register's (or memory's) leaf clock buffer goes one threshold flavour slower or the capturing
# register's one faster. The clock repeaters of the post-route edits add their delay to the subtrees they drive, and
# so can leave paths from neighbouring leaves under the target at either corner. At the slow corner the worst hold
# paths are the memories' read paths (run 29's sign-off), since a memory has one typical view, whose clock-to-output
# is the same at both corners while the registers' clock buffers slow down. RVT registers have the same layout and
# pins as LVT ones, and RVT, LVT and SLVT buffers of one size the same as each other; their Liberty is read at both
# corners (corners.tcl), and the kit's rules have no width or spacing rule on the threshold layers, only one against
# overlap. A register swap stays only if the path's hold rises at the corner being repaired, hold at the register's
# own inputs stays at the target at both corners (or does not fall where it was under it) and setup at its output and
# inputs keeps the margin. The stage fails unless setup at the slow corner meets the specification's uncertainty and
# hold keeps its floor (eco/common.tcl) at both corners in both modes.
set start build/flow/7_2_route
read_db $start.odb
set ::clock_tree_built 1
source $kit/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $start.spef
}
set_dont_use [get_lib_cells [lmap pattern $dont_use_patterns {string cat */ $pattern}]]

# margins as in the timing ECO's rounds: setup 5 ps beyond the uncertainty, hold repaired to 6 ps at both corners;
# the hold floors that the stage must reach are those of eco/common.tcl
set setup_margin 5.0
set hold_target 6.0
# largest slow-corner slew at a leaf's loads after its buffer goes to RVT, 5 ps under the clock-pin limit
set leaf_slew_limit 55.0
set uncertainty 27.3

# The mode SDCs share the variable core_period, which shift.sdc sets to 10 ns, so it is cleared before each read
# and the function mode's period is checked after it.
proc load_mode {mode} {
    unset -nocomplain ::core_period
    read_sdc constraints/$mode.sdc
    set period [get_property [get_clocks clk_core] period]
    set expected [expr {$mode eq "func" ? 909.0 : 10000.0}]
    if {abs($period - $expected) > 0.01} {
        error "vt_close: clk_core period $period ps in $mode, $expected expected"
    }
}

proc hold_summary {label} {
    return [format "%s: fast hold WNS %.1f ps, slow hold WNS %.1f ps" $label [hold_wns fast] [hold_wns slow]]
}

# hold slack in ps of the worst path to one endpoint at one corner
proc endpoint_hold {endpoint corner} {
    return [get_property [lindex [find_timing_paths -to $endpoint -path_delay min -corner $corner] 0] slack]
}

# the pins of a register that its own paths end at (data and scan inputs) and start from (outputs)
proc register_pins {name direction} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == $direction"] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc worst {pins property} {
    set values [lmap pin $pins {get_property $pin $property}]
    return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 1e6}]
}

# A register to RVT, kept only if hold at the endpoint rises, hold at the register's own inputs stays at the target
# (or does not fall where it was under it), and setup at its outputs keeps the margin and at its inputs does not fall
# below it (or below where it was). Returns 1 if kept.
proc try_rvt {mode corner name endpoint hold_target report} {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.+)_ASAP7_75t_L$} $master -> base] || ![llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]]
        || ![[[sta::sta_to_db_inst [get_cells $name]] getMaster] isSequential]} {
        return 0
    }
    set before [endpoint_hold $endpoint $corner]
    set inputs [register_pins $name input]
    set outputs [register_pins $name output]
    set in_hold [worst $inputs slack_min]
    set in_setup [worst $inputs slack_max]
    set_master $name ${base}_ASAP7_75t_R
    set after [endpoint_hold $endpoint $corner]
    set in_hold_after [worst $inputs slack_min]
    set setup_after [expr {min([worst $inputs slack_max] - min($in_setup, 0.0), [worst $outputs slack_max])}]
    if {$after <= $before || $in_hold_after < min($hold_target, $in_hold) || $setup_after < 0} {
        set_master $name $master
        puts $report [format "%s %s: %s to RVT refused: hold %.1f -> %.1f ps at %s, own inputs' hold %.1f -> %.1f ps,\
            setup %.1f ps" $mode $corner $name $before $after [get_full_name $endpoint] $in_hold $in_hold_after \
            $setup_after]
        return 0
    }
    puts $report [format "%s %s: %s %s -> %s_ASAP7_75t_R, hold %.1f -> %.1f ps at %s" $mode $corner $name $master \
        $base $before $after [get_full_name $endpoint]]
    return 1
}

# worst slew at the slow corner, rise or fall, at a pin
proc pin_slew {pin} {
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [expr {max($slew, [$vertex slew_scenes_string $edge [sta::find_scenes slow] max 0 2])}]
        }
    }
    return $slew
}

# Where neither register of a path may go to RVT, a leaf clock buffer changes flavour: the launching register's (or
# memory's) goes one flavour slower (SLVT to LVT, LVT to RVT), so that every register and memory of its leaf launches
# later, and if that is refused, the capturing register's goes one flavour faster (RVT to LVT, LVT to SLVT), so that
# every register of its leaf captures earlier. A change is kept only if hold at the endpoint rises at the corner
# being repaired, hold at the data inputs and outputs of every register and memory of the leaf stays at the target
# at both corners (or does not fall where it was under it), setup there keeps the margin (or does not fall where it
# was under it), and every load of the leaf reads at most 55 ps at the slow corner: a weaker buffer slows the leaf's
# edges, and the clock-pin slew limit of 60 ps (specification, Clock tree) is read on these same wires. A register's
# clock pin is CLK and a memory's clk. Returns 1 if kept.
proc try_leaf {mode corner name side endpoint hold_target report tried_name} {
    upvar $tried_name tried
    set clock_pin ""
    foreach iterm [[sta::sta_to_db_inst [get_cells $name]] getITerms] {
        if {[string equal -nocase [[$iterm getMTerm] getName] clk] && [$iterm isInputSignal]} {
            set clock_pin $iterm
            break
        }
    }
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
        return 0
    }
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {$driver eq "" || [dict exists $tried "$driver $side"]} {
        return 0
    }
    dict set tried "$driver $side" 1
    set master [get_property [get_cells $driver] ref_name]
    if {![regexp {^(BUF.+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
        return 0
    }
    set step [dict get {launch {SL L L R R {}} capture {R L L SL SL {}}} $side]
    set other [dict get $step $flavour]
    if {$other eq "" || ![llength [get_lib_cells -quiet */${base}_ASAP7_75t_$other]]} {
        return 0
    }
    set pins {}
    set loads {}
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [$iterm getName]]
            set load_master [[$iterm getInst] getMaster]
            if {[$load_master isSequential] || [$load_master isBlock]} {
                set register [[$iterm getInst] getName]
                lappend pins {*}[register_pins $register input] {*}[register_pins $register output]
            }
        }
    }
    set before [endpoint_hold $endpoint $corner]
    set hold_before [worst $pins slack_min]
    set setup_before [worst $pins slack_max]
    set_master $driver ${base}_ASAP7_75t_$other
    set after [endpoint_hold $endpoint $corner]
    set hold_after [worst $pins slack_min]
    set setup_after [worst $pins slack_max]
    set slew [tcl::mathfunc::max 0.0 {*}[lmap pin $loads {pin_slew $pin}]]
    if {$after <= $before || $hold_after < min($hold_target, $hold_before)
            || $setup_after < min(0.0, $setup_before) || $slew > $::leaf_slew_limit} {
        set_master $driver $master
        puts $report [format "%s %s: %s leaf buffer %s to %s refused: hold %.1f -> %.1f ps at %s, leaf registers'\
            hold %.1f -> %.1f ps, setup %.1f -> %.1f ps, slow slew %.1f ps" $mode $corner $side $driver $other \
            $before $after [get_full_name $endpoint] $hold_before $hold_after $setup_before $setup_after $slew]
        return 0
    }
    puts $report [format "%s %s: %s leaf buffer %s %s -> %s_ASAP7_75t_%s (%d loads), hold %.1f -> %.1f ps at %s,\
        slow slew %.1f ps" $mode $corner $side $driver $master $base $other [llength $loads] $before $after \
        [get_full_name $endpoint] $slew]
    return 1
}

# Rounds of register swaps in the loaded mode, for every path at one corner under the target: the launching
# register first, whose longer clock-to-output lifts every path it starts, where that is refused the capturing
# register, whose RVT flop needs less hold at its data input, and where both are refused the launching and then the
# capturing register's leaf clock buffer (try_leaf). Returns the number kept.
proc hold_swaps {mode corner hold_target report} {
    set kept 0
    set tried [dict create]
    for {set round 1} {$round <= 4} {incr round} {
        set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $hold_target]
        # the ends are read before any swap, since a swap leaves the path ends found before it stale
        set ends {}
        foreach path_end $paths {
            set start_pin [get_property $path_end startpoint]
            set end_pin [get_property $path_end endpoint]
            if {![$start_pin is_top_level_port] && ![$end_pin is_top_level_port]} {
                lappend ends [list [get_full_name $end_pin] [get_full_name [get_cells -of_objects $start_pin]] \
                    [get_full_name [get_cells -of_objects $end_pin]]]
            }
        }
        set taken 0
        foreach entry $ends {
            lassign $entry endpoint_name start_name end_name
            set endpoint [get_pins $endpoint_name]
            if {[endpoint_hold $endpoint $corner] >= $hold_target} {
                continue
            }
            set swapped 0
            foreach name [list $start_name $end_name] {
                if {[dict exists $tried $name]} {
                    continue
                }
                dict set tried $name 1
                if {[try_rvt $mode $corner $name $endpoint $hold_target $report]} {
                    set swapped 1
                    break
                }
            }
            foreach {name side} [list $start_name launch $end_name capture] {
                if {!$swapped && [endpoint_hold $endpoint $corner] < $hold_target} {
                    set swapped [try_leaf $mode $corner $name $side $endpoint $hold_target $report tried]
                }
            }
            incr taken $swapped
        }
        incr kept $taken
        flush $report
        if {$taken == 0} {
            break
        }
    }
    return $kept
}

set report [open build/flow/vt_close.rpt w]
load_mode func
puts $report [timing_summary "func, start"]
puts $report [hold_summary "func, start"]
load_mode shift
puts $report [hold_summary "shift, start"]
load_mode func
set before [net_pins]

# setup, then hold at the fast corner and then at the slow one, both against the raised uncertainty
set_clock_uncertainty -setup [expr {$uncertainty + $setup_margin}] [get_clocks clk_core]
set logic [ranked_repair swap $hold_target 8 $report]
set registers 0
foreach corner {fast slow} {
    incr registers [hold_swaps func $corner $hold_target $report]
}
load_mode shift
foreach corner {fast slow} {
    incr registers [hold_swaps shift $corner $hold_target $report]
}
puts $report [hold_summary "shift, after the swaps"]
set misses [hold_floor_misses shift]
load_mode func
puts $report [timing_summary "func, after $logic logic swaps to SLVT and $registers register and leaf buffer swaps"]
puts $report [hold_summary "func, after the swaps"]
lappend misses {*}[hold_floor_misses func]

if {[net_pins] ne $before} {
    error "vt_close: a net's pins changed under a Vt swap"
}
set setup [lmap path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1] {$path_end slack}]
set setup [expr {1e12 * [tcl::mathfunc::min {*}$setup]}]
close $report
if {$setup < 0} {
    lappend misses [format "setup %.1f ps at the slow corner in func" $setup]
}
if {[llength $misses]} {
    error "vt_close: after the swaps, [join $misses {; }]"
}

write_db build/flow/7_eco.odb
write_def build/flow/7_eco.def
write_verilog build/flow/7_eco.v
