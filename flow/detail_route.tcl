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
