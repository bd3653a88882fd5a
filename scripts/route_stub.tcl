# A stand-in for the router, for scripts/route_selftest.sh: defines detailed_route to act out one bad case,
# then runs the top's route script (ROUTE_SCRIPT) on INPUT, as the route stage would.
#   ROUTE_STUB_MODE=violations  the route ends with two violations in its report
#   ROUTE_STUB_MODE=access      the first attempt stops with DRT-1231 on an input pin of a routed net (its
#                               name goes to ROUTE_STUB_PIN_FILE); an attempt from a *_unwired.odb input
#                               checks that the net has lost its wire and ends clean
proc detailed_route {args} {
    set report [lindex $args [expr {[lsearch $args -output_drc] + 1}]]
    set block [ord::get_db_block]
    switch $::env(ROUTE_STUB_MODE) {
        violations {
            set handle [open $report w]
            puts $handle "violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (0, 0) - (1, 1) on Layer M2"
            puts $handle "violation type: Metal Spacing\n\tsrcs: net:c\n\tbbox = (0, 0) - (1, 1) on Layer M3"
            close $handle
        }
        access {
            if {![string match *_unwired.odb $::env(INPUT)]} {
                foreach inst [$block getInsts] {
                    if {[[$inst getMaster] isBlock]} continue
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getWire] ne "NULL"} {
                            set pin [$inst getName]/[[$iterm getMTerm] getName]
                            set handle [open $::env(ROUTE_STUB_PIN_FILE) w]
                            puts $handle $pin
                            close $handle
                            utl::error DRT 1231 "Pin $pin does not have access point"
                        }
                    }
                }
                error "stub: no input pin on a routed net"
            }
            set handle [open $::env(ROUTE_STUB_PIN_FILE)]
            set pin [string trim [read $handle]]
            close $handle
            set net [[$block findITerm $pin] getNet]
            if {[$net getWire] ne "NULL"} {
                error "stub: [$net getName] still has its wire on the second attempt"
            }
            puts "stub: [$net getName] has no wire on the second attempt"
            close [open $report w]
        }
        default {
            error "stub: unknown ROUTE_STUB_MODE $::env(ROUTE_STUB_MODE)"
        }
    }
}
source $::env(ROUTE_SCRIPT)
