source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# parasitics of the routed wires
# the kit has one set of extraction rules, and each corner reads the result on its own
define_process_corner -ext_model_index 0 X
proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc worst {delay} {
    set path [lindex [find_timing_paths -path_delay $delay] 0]
    return [expr {$path eq "" ? 0.0 : [sta::time_sta_ui [$path slack]]}]
}

extract 5_4_eco_before
set setup [worst max]
set hold [worst min]
utl::info FLW 951 [format "routed database: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]

# slew and capacitance limits are repaired too, so a routed database with no timing
# miss but an electrical one still goes through the round
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 954 "routed database: $electrical slew and capacitance violations"

if {$setup < 0 || $hold < 0 || $electrical > 0} {
    # cells before the repair
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] \
            [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
    }

    # repair on the routed parasitics
    # every failing endpoint is taken here, since no stage repairs after this one
    remove_fillers
    global_route -start_incremental
    set ::env(TNS_END_PERCENT) 100
    repair_design_helper
    repair_timing_helper

    # only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [info exists before($name)]
            && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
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
    # that pin swaps and removed buffers are caught too.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] \
            [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
        if {[info exists before($name)] && $before($name) eq $now} {
            unset before($name)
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
    utl::info FLW 952 "$destroyed nets to route again"

    # route and fill again
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    extract 5_4_eco_after
    utl::info FLW 953 [format "after the eco: worst setup slack %.1f ps, worst hold slack %.1f ps" \
        [worst max] [worst min]]
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
