source flow/kit.tcl
source $kit/liberty_suppressions.tcl
set_thread_count 4

# the corners named in view_corners, with the libraries of corners.tcl at each one's process
set processes {slow SS typical TT fast FF}
define_corners {*}$view_corners
foreach corner $view_corners {
    set process [dict get $processes $corner]
    foreach lib [concat [cell_libs $process LVT] [cell_libs $process SLVT]] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
    foreach lib $macro_libs {
        read_liberty -corner $corner $lib
    }
}
