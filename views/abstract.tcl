foreach name {ODB OUT} {
    if {![info exists ::env($name)]} {
        error "views: $name is not set"
    }
}
set out $::env(OUT)
file mkdir $out
read_db $::env(ODB)

# abstract
# The top level routes around the block, so every signal layer that the block uses is obstructed over its whole
# outline. Signals route on M2 to M7 only, so the block has nothing on M8 and M9 but its supply straps, which are
# the VDD and VSS pins. Those two layers lose their outline-wide obstruction, which over the pins would keep the
# top's vias off them.
write_abstract_lef -bloat_occupied_layers $out/fde.lef
set file [open $out/fde.lef]
set text [read $file]
close $file
set obs [string first "\n  OBS\n" $text]
if {$obs < 0} {
    error "views: no obstruction in the abstract"
}
set pins [string range $text 0 $obs]
set obstructions [string range $text [expr {$obs + 1}] end]
set removed [regsub -all -line {^\s*LAYER M[89] ;\n\s*RECT [^\n]*;\n} $obstructions {} obstructions]
if {$removed != 2} {
    error "views: expected one outline obstruction on each of M8 and M9, found $removed"
}
set text $pins$obstructions
set file [open $out/fde.lef w]
puts -nonewline $file $text
close $file

# netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/fde.v
write_verilog -include_pwr_gnd $out/fde_physical.v
