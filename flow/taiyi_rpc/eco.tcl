source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT_SDC)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set block [ord::get_db_block]

# cells before the eco
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] \
        [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
}

# the tree on the extracted parasitics
# the tree is sized and split before the global route below, since a new cell or net
# after it stops the repair (EST-0104, inconsistent parasitics state).
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_NAME)_before.spef
}

proc worst {delay} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    return [expr {$path eq "" ? 0.0 : [sta::time_sta_ui [$path slack]]}]
}

utl::info FLW 951 [format "routed database: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst max] [worst min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 954 "routed database: $electrical slew and capacitance violations"

# clock slew
# a tree driver whose net is slower than the target at a pin on the extracted
# parasitics is sized up, twice over. its nets are routed again after the repair, as
# those of every changed cell are.
set next_size {
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
    ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}
proc slow_clock_drivers {target} {
    set drivers {}
    foreach clock [all_clocks] {
        set nets [get_nets [lmap source [get_property $clock sources] {get_full_name $source}]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            set slowest 0.0
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set slowest [expr {max($slowest, [get_property $pin slew_max])}]
                set inst [get_cells -of_objects $pin]
                if {[get_property $inst is_buffer] || [get_property $inst is_clock_gate]} {
                    lappend nets {*}[get_nets -quiet -of_objects \
                        [get_pins -of_objects $inst -filter "direction == output"]]
                }
            }
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {$slowest > $target && [llength $driver] == 1} {
                lappend drivers [get_cells -of_objects $driver]
            }
        }
    }
    return $drivers
}
foreach pass {1 2} {
    set drivers [slow_clock_drivers $::env(CLOCK_SLEW_TARGET)]
    set resized 0
    foreach inst $drivers {
        set master [get_property $inst ref_name]
        if {[dict exists $next_size $master]} {
            replace_cell $inst [dict get $next_size $master]
            incr resized
        }
    }
    utl::info FLW 957 "[llength $drivers] tree nets over $::env(CLOCK_SLEW_TARGET) ps, $resized drivers sized up"
}

# split tree nets
# a leaf net can stay slow with its largest driver when its wire is long for its load,
# such as a gated leaf of a few tens of flops with the driver in their midst: the
# flops at both ends of the row are the far pins, so moving the loads beyond the
# median distance (clock_split.tcl, for the tree stage) puts the new buffer next to
# the driver and leaves the wire as long. here the loads of every tree net still over
# ECO_SPLIT_SLEW on the routed parasitics are halved at the median along the longer
# side of their box, and the half whose centre lies farther from the driver gets a
# tree buffer of its own at that centre. the split nets keep no extracted parasitics
# (below), so that the repair times them on their global routes, and setup and hold
# are repaired on the split tree. ECO_SPLIT_SLEW of 0 splits nothing.
proc slow_tree_nets {target} {
    set slow {}
    foreach clock [all_clocks] {
        set nets [get_nets [lmap source [get_property $clock sources] {get_full_name $source}]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            set slowest 0.0
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set slowest [expr {max($slowest, [get_property $pin slew_max])}]
                set inst [get_cells -of_objects $pin]
                if {[get_property $inst is_buffer] || [get_property $inst is_clock_gate]} {
                    lappend nets {*}[get_nets -quiet -of_objects \
                        [get_pins -of_objects $inst -filter "direction == output"]]
                }
            }
            if {$slowest > $target} {
                lappend slow [list [sta::sta_to_db_net $net] $slowest]
            }
        }
    }
    return $slow
}
proc centre_of {loads} {
    set x 0
    set y 0
    foreach load $loads {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}
proc split_by_side {net slowest master} {
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    set loads [lmap iterm [$net getITerms] \
        {expr {[$iterm isInputSignal] ? [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]] : [continue]}}]
    if {$driver eq "NULL" || [llength $loads] < 2} {
        utl::warn FLW 993 [format "%s at %.1f ps has no cell driver or fewer than two loads, not split" \
            [$net getName] $slowest]
        return 0
    }
    lassign [$driver getAvgXY] found x y
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set far {}
    set far_distance -1
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        lassign [centre_of $group] group_x group_y
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        if {$distance > $far_distance} {
            set far $group
            set far_distance $distance
            set far_x $group_x
            set far_y $group_y
        }
    }
    # instance and net need names of their own, since Verilog gives both one scope
    set index [incr ::eco_clock_splits]
    set buffer [odb::dbInst_create $block $master eco_clock_split_$index]
    set branch [odb::dbNet_create $block eco_clock_split_net_$index]
    $branch setSigType CLOCK
    foreach load $far {
        [lindex $load 0] connect $branch
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $branch
        }
    }
    $buffer setLocation $far_x $far_y
    $buffer setPlacementStatus PLACED
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 992 [format "%s at %.1f ps split, %d of %d loads on a buffer %.1f um from the driver" \
        [$net getName] $slowest [llength $far] [llength $loads] [expr {double($far_distance) / $dbu}]]
    return 1
}
# split buffers of an earlier round keep their names
set ::eco_clock_splits 0
set ::split_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^eco_clock_split_([0-9]+)$} [$inst getName] -> index] && $index > $::eco_clock_splits} {
        set ::eco_clock_splits $index
    }
}
if {$::env(ECO_SPLIT_SLEW) > 0} {
    set master [[ord::get_db] findMaster $::env(CLOCK_SPLIT_BUFFER)]
    set split 0
    foreach entry [slow_tree_nets $::env(ECO_SPLIT_SLEW)] {
        if {[split_by_side {*}$entry $master]} {
            incr split
            lappend ::split_nets [[lindex $entry 0] getName]
        }
    }
    utl::info FLW 988 "$split tree nets over $::env(ECO_SPLIT_SLEW) ps split"
    # a new buffer stands on the cells of its loads, so it is legalized before the
    # global route, with every other cell in place.
    if {$split > 0} {
        set locked {}
        foreach inst [$block getInsts] {
            if {![string match eco_clock_split_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    }
}

# parasitics
# the repair estimates each net that it changes from global routes, so the design is
# global routed again and the extracted parasitics of eco_extract.tcl are read over
# that estimate. with no estimate at all the repair took wire load models (EST-0027),
# that is, no wire, for every net it changed, and with an estimate from placement the
# incremental global route stopped on one of them (GRT-0703). the nets that the split
# changed are left out of the extracted parasitics, whose wires reach loads that they
# no longer drive, and keep the estimate.
proc spef_without {spef names out} {
    set skip {}
    foreach name $names {
        dict set skip [string map {\\ {}} $name] 1
    }
    set in [open $spef]
    set channel [open $out w]
    set indices {}
    set skipping 0
    set left 0
    while {[gets $in line] >= 0} {
        if {$skipping} {
            if {[string match {\*END*} $line]} {
                set skipping 0
            }
            continue
        }
        if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name] && [dict exists $skip [string map {\\ {}} $name]]} {
            dict set indices $index 1
        } elseif {[regexp {^\*D_NET (\S+) } $line -> net]
            && ([dict exists $indices $net] || [dict exists $skip [string map {\\ {}} $net]])} {
            set skipping 1
            incr left
            continue
        }
        puts $channel $line
    }
    close $in
    close $channel
    return $left
}
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
global_route -allow_congestion
estimate_parasitics -global_routing
set spef $::env(RESULTS_DIR)/$::env(ECO_NAME)_before.spef
if {[llength $::split_nets] > 0} {
    set left [spef_without $spef $::split_nets $::env(RESULTS_DIR)/$::env(ECO_NAME)_unsplit.spef]
    if {$left != [llength $::split_nets]} {
        utl::error FLW 994 "$left of [llength $::split_nets] split nets found in $spef"
    }
    set spef $::env(RESULTS_DIR)/$::env(ECO_NAME)_unsplit.spef
    utl::info FLW 995 "$left split nets left out of the extracted parasitics"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# detoured nets
# the second round also routes again every net that the router took the long way round,
# once the first round's edits have changed the crowd it went round. their wires go after
# the repair, which times them as routed.
source $::env(FLOW_SCRIPTS)/detours.tcl
set detoured {}
if {$::env(ECO_DETOURS)} {
    set detoured [lmap net [detoured_nets $block] {$net getName}]
}

# repair on the routed parasitics
# the incremental global route is started before the edits, or its callbacks crash on
# the first cell swap (signal 11 in addDirtyNet). repair_design comes first, since a
# setup repair that came first stopped on a changed net whose parasitics it could not
# build from global routes (RSZ-0074).
global_route -start_incremental

# a net whose fresh global route misses one of its pins stops the repair (RSZ-0074).
# on the first round's routed database the global route above can miss a pin of tens
# of nets (EST-0026), and the repair would stop on such nets one at a time. every
# signal net that the estimate names is left as routed, with its extracted
# parasitics, before the repair starts. a net that the repair's own incremental route
# breaks is left as routed too, and the repair starts again, for as long as each
# attempt names a net not held before.
set log [file join $::env(LOG_DIR) $::env(ECO_NAME).log]
set held {}
proc log_text {} {
    global log
    after 2000
    set channel [open $log]
    set text [read $channel]
    close $channel
    return $text
}
proc hold_net {name reason} {
    global held
    set name [string map {\\ {}} $name]
    if {$name in $held} {
        return 0
    }
    lappend held $name
    set_dont_touch [get_nets [string map {[ \\[ ] \\]} $name]]
    utl::warn FLW 964 "$name $reason, the repair leaves it as routed"
    return 1
}
# tree nets are not held: the repair leaves them alone, and their drivers are sized above.
foreach {match name} [regexp -all -inline {EST-0026\] Missing route to pin \S+ in net (\S+)\.} [log_text]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
    }
    if {$net eq "NULL"} {
        utl::error FLW 991 "no net $name, named by the global route estimate"
    }
    if {[$net getSigType] ne "CLOCK"} {
        hold_net $name "misses a pin in the global route"
    }
}
utl::info FLW 989 "[llength $held] nets with a pin missing from the global route held as routed"
proc repair_around_broken_nets {command} {
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {uplevel 1 $command} result]} {
            return
        }
        if {![string match *RSZ-0074* $result]} {
            error $result
        }
        set new 0
        foreach {match name} [regexp -all -inline {RSZ-0074\] Failed to build tree from global routes for pin '\S+' and net '(\S+)'} [log_text]] {
            incr new [hold_net $name "has no complete global route"]
        }
        if {$new == 0} {
            error $result
        }
        utl::info FLW 990 "repair attempt $attempt stopped on a net without complete global route, started again"
    }
}
repair_around_broken_nets repair_design_helper

# setup
# in the first round, sizing, threshold voltage and pin swaps alone: a repair that
# buffered the routed nets there failed on 10 drivers (RSZ-0075) and left thousands of
# nets to route again. the second round (ECO_BUFFERING 1) starts with far fewer
# failing endpoints and may buffer and clone gates too, which closes paths that
# sizing alone cannot.
set setup_options [expr {$::env(ECO_BUFFERING) ? {} : {-skip_buffering -skip_gate_cloning}}]
repair_around_broken_nets {repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    {*}$setup_options -verbose}

# hold with delay cells, at both corners
# the platform's *xp* pattern bars the HB delay cells along with the weak cells. a
# delay cell does the work of several buffers, so fewer nets are routed again. the
# margin is half the earlier stages', since this repair reads extracted parasitics.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_around_broken_nets {repair_timing -hold -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose}
set_dont_use $::env(DONT_USE_CELLS)

# slew and load once more
# the setup repair removes buffers, and the jump-rule trial had 15 data pins at 320
# to 335 ps after its eco. the round's slew margin covers the gap between the global
# route estimate of a changed net and its routed wire.
repair_around_broken_nets repair_design_helper
foreach name $held {
    unset_dont_touch [get_nets [string map {[ \\[ ] \\]} $name]]
}

# only new and resized cells move
# a swap to another threshold voltage stays in place with its wires, since the kit's
# three libraries differ only in their implant layers.
proc vt_family {master} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists before($name)]
        && [vt_family [lindex $before($name) 0]] eq [vt_family [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved
# a cell counts as changed when its master, place or any pin's net differs, so
# that pin swaps and removed buffers are caught too. a cell swapped for another
# threshold voltage in place keeps its wires.
set touched {}
set changed 0
set vt_only 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] \
        [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
    if {[info exists before($name)] && $before($name) eq $now} {
        unset before($name)
        continue
    }
    incr changed
    if {[info exists before($name)] && [lrange $before($name) 1 2] eq [lrange $now 1 2]
        && [vt_family [lindex $before($name) 0]] eq [vt_family [lindex $now 0]]} {
        unset before($name)
        incr vt_only
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
foreach name [array names before] {
    foreach net [lindex $before($name) 2] {
        if {$net ne ""} {
            dict set touched $net 1
        }
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
utl::info FLW 952 "$changed cells new or changed ($vt_only threshold voltage alone), $destroyed nets to route again"

set rerouted 0
foreach name $detoured {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::info FLW 963 "[llength $detoured] detoured nets, $rerouted more of them to route again"

# test input trees
# in a trial of this eco the detailed router stopped twice on a scan enable pin of an
# untouched flop whose net kept its wire (DRT-1231, no access point). the scan_en and
# test_mode trees are held constant in the functional mode, so they are routed again
# at no cost to its timing.
set nets [lmap port {scan_en test_mode} {[$block findBTerm $port] getNet}]
set tree 0
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    incr tree
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
utl::info FLW 958 "$tree test input tree nets to route again"

# scan inputs
# the third stop of that trial was on a scan input of an untouched flop. the chain
# links are short, and their setup slack is most of a cycle, so they are routed again
# too.
set links 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr links
    }
}
utl::info FLW 959 "$links scan input nets to route again"

# route again
# the incremental route stopped on congestion (GRT-0116) on the eighth pass. it is let
# finish with congestion, as the fresh route is, and the detailed router resolves it.
global_route -end_incremental -allow_congestion
utl::info FLW 953 [format "after the eco, repair parasitics: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [worst max] [worst min]]

# the database keeps the global routes as guides, and eco_route.tcl routes it in a
# process of its own
write_db $::env(RESULTS_DIR)/$::env(ECO_NAME)_unrouted.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_NAME).sdc
