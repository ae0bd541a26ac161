source flow/corners.tcl
read_db build/flow/7_1_eco.odb
if {![grt::have_routes]} {
    error "7_1_eco.odb holds no global routes"
}

# Timing ECO, second part. A detailed route on top of the routed wires (run 12) reached 3.8 million violations in
# its first pass and stopped with a crash, so every signal and clock wire is taken off and the design is routed
# again from its global routes, which the edit stage kept for the nets it did not touch.
set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets taken off"

# route, as in the routing stage
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc build/flow/eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
check_antennas

# fill, as in the fill stage
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db build/flow/7_eco.odb
write_def build/flow/7_eco.def
write_verilog build/flow/7_eco.v
