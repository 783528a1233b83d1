source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT_SDC)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set block [ord::get_db_block]

# clock tree repair on the last routed database
# the eco round routes again the leaf of every flop that it changed, and the tree is
# read next on that route's extracted parasitics. a tree net with a pin over
# TREE_REPAIR_SLEW there is repaired here, and only the nets of the repair are routed
# again (eco_route.tcl), so no other wire changes after the tree was read. a net with
# two loads or more is split: its loads are halved at the median along the longer
# side of their box, and the half whose centre lies farther from the driver gets a
# clone of the driver at that centre, fed from the driver's own input nets. the clone
# is a sibling and not a stage in series, so the clock arrival of the moved loads
# stays close to that of the others. a net with one load has its driver sized up.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_NAME)_before.spef
}

proc slow_tree_nets {target} {
    set slow {}
    foreach db_net [sta::find_all_clk_nets] {
        set net [sta::find_net [$db_net getName]]
        set slowest 0.0
        set worst_pin ""
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set slew [get_property $pin slew_max]
            if {$slew > $slowest} {
                set slowest $slew
                set worst_pin [get_full_name $pin]
            }
        }
        if {$slowest > $target} {
            lappend slow [list $db_net $slowest $worst_pin]
        }
    }
    return [lsort -real -decreasing -index 1 $slow]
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

set next_size {
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
    BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}

# nets whose wires are taken away, and the clones to be legalized
set ::touched {}
set ::clones {}
set ::tree_clones 0
foreach inst [$block getInsts] {
    if {[regexp {^tree_clone_([0-9]+)$} [$inst getName] -> index] && $index > $::tree_clones} {
        set ::tree_clones $index
    }
}

proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
    }
}

proc clone_driver {net slowest} {
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    set loads [lmap iterm [$net getITerms] \
        {expr {[$iterm isInputSignal] ? [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]] : [continue]}}]
    lassign [$driver getAvgXY] found x y
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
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
    set index [incr ::tree_clones]
    set inst [$driver getInst]
    set clone [odb::dbInst_create $block [$inst getMaster] tree_clone_$index]
    set branch [odb::dbNet_create $block tree_clone_net_$index]
    $branch setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect $input
            touch $input
        }
    }
    [$clone findITerm [[$driver getMTerm] getName]] connect $branch
    foreach load $far {
        [lindex $load 0] connect $branch
    }
    touch $net
    $clone setLocation $far_x $far_y
    $clone setPlacementStatus PLACED
    lappend ::clones $clone
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 975 [format "%s at %.1f ps split, %d of %d loads on the clone %s of %s, %.1f um from it" \
        [$net getName] $slowest [llength $far] [llength $loads] [$clone getName] [$inst getName] \
        [expr {double($far_distance) / $dbu}]]
}

set slow [slow_tree_nets $::env(TREE_REPAIR_SLEW)]
utl::info FLW 974 "[llength $slow] tree nets with a pin over $::env(TREE_REPAIR_SLEW) ps on the extracted parasitics"
set cloned 0
set sized 0
set left 0
foreach entry $slow {
    lassign $entry net slowest worst_pin
    set driver [$net getFirstOutput]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$driver eq "NULL"} {
        utl::warn FLW 976 [format "%s at %.1f ps (%s) has no cell driver, left as it is" \
            [$net getName] $slowest $worst_pin]
        incr left
    } elseif {$loads >= 2} {
        clone_driver $net $slowest
        incr cloned
    } elseif {[dict exists $next_size [[[$driver getInst] getMaster] getName]]} {
        set inst [$driver getInst]
        set master [dict get $next_size [[$inst getMaster] getName]]
        $inst swapMaster [[ord::get_db] findMaster $master]
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
        utl::info FLW 977 [format "%s at %.1f ps with one load, its driver %s sized to %s" \
            [$net getName] $slowest [$inst getName] $master]
        incr sized
    } else {
        utl::warn FLW 978 [format "%s at %.1f ps (%s) has one load and the largest driver, left as it is" \
            [$net getName] $slowest $worst_pin]
        incr left
    }
}
utl::info FLW 979 "$cloned tree nets split, $sized drivers sized up, $left left as they are"

# the clones and resized drivers are legalized with every other cell in place
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $::clones && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# a resized driver may have been moved by the legalizer too, and its nets are
# routed again in any case
set destroyed 0
foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
utl::info FLW 980 "$destroyed nets to route again"

# guides for the nets to route, and the repaired nets on their global route with
# every other net on its extracted parasitics
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
global_route -allow_congestion
estimate_parasitics -global_routing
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
if {$destroyed > 0} {
    set spef $::env(RESULTS_DIR)/$::env(ECO_NAME)_kept.spef
    set found [spef_without $::env(RESULTS_DIR)/$::env(ECO_NAME)_before.spef [dict keys $::touched] $spef]
    if {$found != [dict size $::touched]} {
        utl::error FLW 981 "$found of [dict size $::touched] repaired nets found in the extracted parasitics"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    foreach entry [slow_tree_nets $::env(TREE_REPAIR_SLEW)] {
        lassign $entry net slowest worst_pin
        utl::warn FLW 982 [format "%s still at %.1f ps (%s) on the global route estimate" \
            [$net getName] $slowest $worst_pin]
    }
}
proc worst {delay} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    return [expr {$path eq "" ? 0.0 : [sta::time_sta_ui [$path slack]]}]
}
utl::info FLW 984 [format "after the repair, repaired nets on their global route: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [worst max] [worst min]]
set slowest [lindex [slow_tree_nets 0.0] 0]
utl::info FLW 983 [format "slowest tree net after the repair: %s at %.1f ps (%s), repaired nets on their global route" \
    [[lindex $slowest 0] getName] [lindex $slowest 1] [lindex $slowest 2]]

write_db $::env(RESULTS_DIR)/$::env(ECO_NAME)_unrouted.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_NAME).sdc
