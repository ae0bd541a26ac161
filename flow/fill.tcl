source flow/corners.tcl
read_db build/flow/6_route.odb

# net names
# A net that shares its name with an instance makes the SPEF ambiguous: the timer reads a node such as
# clock_trunk_7:36 as pin 36 of the instance and drops the net's parasitics. Such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "fill: $renamed nets renamed apart from instances"

# fill
# Plain fillers only, of every threshold flavour, because the filler next to a cell must carry its implant. Decap
# cells put in after routing can break the spacing to the wires already there.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# outputs
write_db build/flow/6_final.odb
write_def build/flow/6_final.def
write_verilog build/flow/6_final.v
