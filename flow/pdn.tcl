source flow/kit.tcl
set_thread_count 8
read_db build/flow/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 runs at a third of the M9 pitch, which shortens the M7 paths into the memory grids, where the macros draw
# most of the current. M8 carries no signals.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default V6 and V8 arrays break the cut spacing of the rule deck, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memory macros, supply pins on M4. The rows stop 2 um from each macro (the floorplan's halo), but the core grid's
# M5 straps stop only 1 um from its top and bottom edges: with 2 um they ended at the last M6 strap below the
# halo, and the rail of the row next to the macro was fed only from the macro's sides (run 16's early drop
# estimate: 3.36% on VDD in the middle of the rail under u_est.u_acc1 and u_acc2; 2.80% with this grid on the same
# placement). The left and right halo keeps 2 um, the channels in front of the macros' pin edges.
define_pdn_grid -macro -name memories -cells $macro_names -halo {2 1 2 1} -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# the kit gives M8 and M9 no resistance, so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

write_db build/flow/3_pdn.odb
