source flow/common/platform.tcl
read_db $::env(INPUT)
source $::env(RC_TCL)
read_sdc $::env(TOP_SDC)

# timing-driven global placement inside the regions, partitions fixed
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use $::env(DONT_USE_CELLS)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# the seeded registers move freely from here on
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "global_place: $released seeded cells released"

write_db $::env(OUTPUT)
