source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_NAME)_unrouted.odb $::env(ECO_NAME).sdc
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
set block [ord::get_db_block]

# guides
# every net without a wire is routed from its global route, so one without guides
# would be left open
set unrouted 0
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    utl::error FLW 965 "[llength $unguided] nets to route have no global route, [lrange $unguided 0 4] first"
}
utl::info FLW 966 "$unrouted nets to route"

# detailed route
# a pin that the router finds without access point stops it (DRT-1231), on nets that
# kept their wires. the wires of that pin's cell are then taken away, the database is
# written back, and the stage runs this script again in a new process. a retry in the
# same process kept the markers of the stopped run, and its router stayed at their
# count for 60 iterations.
set retried_file $::env(RESULTS_DIR)/$::env(ECO_NAME)_retried.txt
set retried {}
if {[file exists $retried_file]} {
    set channel [open $retried_file]
    set retried [split [string trim [read $channel]] \n]
    close $channel
}
file delete $::env(RESULTS_DIR)/$::env(ECO_NAME)_retry

if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt -verbose 1} result]} {
    if {![string match *DRT-1231* $result]} {
        utl::error FLW 960 "detailed route of the eco failed: $result"
    }
    after 2000
    set channel [open [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]]
    set text [read $channel]
    close $channel
    set destroyed 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        if {$pin in $retried} {
            utl::error FLW 962 "detailed route of the eco stopped again on $pin after its cell's nets were routed again"
        }
        lappend retried $pin
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 967 "no instance for the pin $pin"
        }
        set cell_nets 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cell_nets
            }
        }
        incr destroyed $cell_nets
        utl::warn FLW 961 "$pin has no access point, the wires of its cell's $cell_nets nets are routed again"
    }
    if {$destroyed == 0} {
        utl::error FLW 968 "detailed route of the eco stopped on a pin whose cell has no wire left"
    }
    write_db $::env(RESULTS_DIR)/$::env(ECO_NAME)_unrouted.odb
    set channel [open $retried_file w]
    puts $channel [join $retried \n]
    close $channel
    set channel [open $::env(RESULTS_DIR)/$::env(ECO_NAME)_retry w]
    close $channel
    utl::error FLW 969 "detailed route of the eco to be run again"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
