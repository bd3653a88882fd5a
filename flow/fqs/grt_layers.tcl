# routing layers and their capacity, for the global route and every incremental route after it
# The router already halves M6 over the partitions, whose M5 obstruction makes M6 a transition layer for
# its wide M6-M7 via, so M6 gets no further adjustment. Over the partitions it is the only horizontal layer.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.4
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0.1

# the spine's horizontal layers held below their tracks
# On the second pass the global route filled spine M4 and M6 to 91-114% of their tracks while M6 over the
# partitions carried 4-24% of its own, and the detailed route stopped at 11,819 violations in the spine,
# on M2 to M4 around the partition pins (runs/fqs_spine.rst). The lower capacity here sends the long
# nets over the partition rows and leaves the spine's tracks to the wires that end in it. Held at 0.3 on
# M6 and 0.6 on M2, it filled M6 over the partitions, where no repeater can stand, and with the east
# strip's congestion setup read -798.8 ps at SS on the global routes; 0.15 on M6 alone is the step after
# that. M4 is held by
# its layer adjustment above instead, since over the partitions it is blocked anyway: a region adjustment
# on M4 here made the router's M4 resource wrap to 54 million (GCells at the M5 straps' via stacks).
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set middle [expr {[[[ord::get_db_block] getDieArea] yMax] / 2}]
set south_tops {}
set north_bottoms {}
set edges {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        lappend south_tops [$box yMax]
    } else {
        lappend north_bottoms [$box yMin]
    }
    lappend edges [$box xMin] [$box xMax]
}
set spine_bottom [tcl::mathfunc::max {*}$south_tops]
set spine_top [tcl::mathfunc::min {*}$north_bottoms]
set spine_left [tcl::mathfunc::min {*}$edges]
set spine_right [tcl::mathfunc::max {*}$edges]
set spine_box [lmap value [list $spine_left $spine_bottom $spine_right $spine_top] {expr {double($value) / $micron}}]
foreach {layer adjustment} {M6 0.15} {
    set_global_routing_region_adjustment $spine_box -layer $layer -adjustment $adjustment
}
puts "grt: spine [format {%.3f %.3f %.3f %.3f} {*}$spine_box] held at M6 0.15"

# no wires in the reserved east strip but the east pins' own layer
# The second revision cuts the strip off the routed database, so a wire that detoured through it would
# have to be rerouted there. M6 stays open for the wires from the east strip to the pins at the edge.
set core_right [[[ord::get_db_block] getCoreArea] xMax]
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    # only the hard blockage at the core's east edge; the notches' blockages keep their layers
    if {[$blockage isSoft] || [$box xMax] != $core_right} {
        continue
    }
    set reserved [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $micron}}]
    foreach layer {M2 M3 M4 M5 M7} {
        set_global_routing_region_adjustment $reserved -layer $layer -adjustment 1.0
    }
    puts "grt: reserved strip [format {%.3f %.3f %.3f %.3f} {*}$reserved] closed to M2-M5 and M7"
}
