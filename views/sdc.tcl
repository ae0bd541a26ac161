foreach name {ODB SPEF SDC OUT} {
    if {![info exists ::env($name)]} {
        error "view_sdc: $name is not set"
    }
}
set view_corners {slow typical fast}
source views/corners.tcl
read_db $::env(ODB)

# The port budgets count from the register nearest the mean clock arrival at every corner, so the parasitics are
# read before the SDC picks that register.
foreach corner $view_corners {
    read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

write_sdc -no_timestamp $::env(OUT)
