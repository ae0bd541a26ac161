foreach name {CORNER ODB SPEF SDC OUT} {
    if {![info exists ::env($name)]} {
        error "timing_model: $name is not set"
    }
}
set corner $::env(CORNER)
set view_corners [list $corner]
source views/corners.tcl
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef -corner $corner $::env(SPEF)

write_timing_model -scene $corner -library_name fde_$corner -cell_name fde $::env(OUT)

# the writer leaves the semicolon off the cell's area
set file [open $::env(OUT)]
set text [read $file]
close $file
if {[regsub -line {^(\s*area : [-0-9.eE+]+)\s*$} $text {\1 ;} text] != 1} {
    error "timing_model: no area line in $::env(OUT)"
}
set file [open $::env(OUT) w]
puts -nonewline $file $text
close $file
