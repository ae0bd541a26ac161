# Design-rule check of a routed database in the windows listed in BOXES (one "x0 y0 x1 y1" in database units a
# line), every net read as ordinary wiring. The post-route stage runs it after each pass on the windows that its
# new routes cross, because its router reads the held nets as special wiring and does not check corner spacing and
# end-of-line rules against them. A window is checked with 2 um of surroundings, and each window reloads the
# design (about 10 s); memory grows with the window (25 um: 5.7 GB, 46 um strip: 23 GB, whole die: 49 GB), which
# is why the windows are small. Writes one report a window, in the router's format, to OUT_PREFIX<n>.rpt.
set_thread_count $::env(CHECK_THREADS)
read_db $::env(ODB)
set block [ord::get_db_block]
set n 0
set lines [split [string trim [read [open $::env(BOXES)]]] "\n"]
foreach line $lines {
    drt::check_drc -box $line -output_file $::env(OUT_PREFIX)$n.rpt -marker_name eco_check$n
    puts "window $n ($line): [[$block findMarkerCategory eco_check$n] getMarkerCount] markers"
    incr n
}
if {$n != [llength $lines] || $n == 0} {
    error "route_check: $n windows checked"
}
puts "route_check: $n windows checked"
