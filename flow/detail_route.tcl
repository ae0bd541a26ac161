source flow/corners.tcl
read_db build/flow/6_1_grt.odb
if {![grt::have_routes]} {
    error "6_1_grt.odb holds no global routes"
}

# route
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc build/flow/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
check_antennas
write_db build/flow/6_route.odb

# fill
# Plain fillers only. Decap cells put in after routing can break the spacing to the wires already there.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# outputs
write_db build/flow/6_final.odb
write_def build/flow/6_final.def
write_verilog build/flow/6_final.v
