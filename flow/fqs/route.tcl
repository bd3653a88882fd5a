set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# the detailed route of the repaired global routes; timing is read again at finish
# On a routed database (the ECO stage) the router takes only the nets without wires.
read_db $::env(INPUT)
set_routing_layers -signal M2-M7 -clock M4-M7

# the router's violations are written after each iteration, so a route that stalls can be read; the
# report is named after the stage's database
# A route that stops on a pin without an access point (DRT-1231) writes that pin's net to
# ACCESS_FILE and fails; flow/fqs/route.sh then removes the net's wire from the stage's input, in a
# new session, and runs this script again. (The ECO stage's route on the sixth pass stopped so on
# start_bucket[2]/D, a net that the repair had not touched. On the seventh pass a retry inside this
# session, after detailed_route had stopped, ran 64 iterations at 8,895 violations without change:
# runs/fqs_route.rst.) A route that ends with any violation fails too, and writes its database beside
# the stage's, named *_failed.odb, to be read.
set report [file rootname $::env(OUTPUT)]_drc.rpt
set route_log [file rootname $::env(OUTPUT)]_detailed.log
set failed [catch {
    tee -file $route_log [list detailed_route -output_drc $report -drc_report_iter_step 1 -verbose 1 \
        -droute_end_iter $::env(ROUTE_ITERATIONS)]
} message]
if {$failed} {
    set handle [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    set nets {}
    foreach {match pin} $pins {
        set iterm [[ord::get_db_block] findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "route: $pin has no access point and is not found"
        }
        set net [[$iterm getNet] getName]
        puts "route: $pin has no access point, on net $net"
        lappend nets $net
    }
    if {[llength $nets] > 0 && [info exists ::env(ACCESS_FILE)]} {
        set handle [open $::env(ACCESS_FILE) w]
        puts $handle [join [lsort -unique $nets] " "]
        close $handle
    }
    error "route: detailed route failed: $message"
}
set handle [open $report]
set violations [regexp -all {violation type} [read $handle]]
close $handle
puts "route: $violations router violations in $report"
report_design_area
if {$violations > 0} {
    write_db [file rootname $::env(OUTPUT)]_failed.odb
    error "route: $violations router violations left"
}
write_db $::env(OUTPUT)
