proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} {
        return top
    }
    return [lindex $parts 0]
}

# class of a path from its start and end pins
proc path_class {start end} {
    set start_port [expr {[get_property $start is_port]}]
    set end_port [expr {[get_property $end is_port]}]
    if {$start_port} {
        return "port to register"
    }
    if {$end_port} {
        return "register to port"
    }
    set start_cell [get_cells -of_objects $start]
    set end_cell [get_cells -of_objects $end]
    set start_macro [string match fake* [get_property $start_cell ref_name]]
    set end_macro [string match fake* [get_property $end_cell ref_name]]
    if {$start_macro} {
        return "SRAM read"
    }
    if {$end_macro} {
        return "SRAM write"
    }
    set from [unit_of [get_full_name $start_cell]]
    set to [unit_of [get_full_name $end_cell]]
    if {$from eq $to} {
        return "register to register in $from"
    }
    return "register to register $from to $to"
}
