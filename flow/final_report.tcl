source flow/corners.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db build/flow/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/clock_report.tcl

# parasitics
# Extraction does not annotate the timer directly, so the result goes through a SPEF file read for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef build/flow/$stage.spef
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/$stage.spef
}

clock_report build/flow/${stage}_clock.rpt
mode_reports build/flow/${stage}_timing.rpt
