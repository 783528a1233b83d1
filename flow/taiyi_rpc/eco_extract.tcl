source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set block [ord::get_db_block]

# parasitics of the routed wires
# this session writes no database. a database written after extraction in the same
# session had lost the router's patch shapes, and its GDS had 38,517 V1 enclosure
# markers. the eco reads the result in a session of its own. the kit has one set of extraction
# rules, and each corner reads the result on its own.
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
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    return [expr {$path eq "" ? 0.0 : [sta::time_sta_ui [$path slack]]}]
}

extract 5_4_eco_before
utl::info FLW 951 [format "routed database: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [worst max] [worst min]]

# detoured nets
# where the detailed router cannot resolve spacing in a crowded channel, it takes some
# nets far outside their guides, up to ten times their length, and their wire delay then
# sets the worst paths. they are counted here, since the cure lies in placement.
proc routed_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$last ne ""} {
                incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
            }
            set last [list $x $y]
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
    }
    return $length
}

proc pin_spread {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

set dbu [$block getDbUnitsPerMicron]
set detoured {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set length [expr {[routed_length [$net getWire]] / double($dbu)}]
    set spread [expr {[pin_spread $net] / double($dbu)}]
    if {$length > 2 * $spread + 40} {
        lappend detoured $net
    }
}
utl::info FLW 955 "[llength $detoured] nets routed longer than twice their pins' half perimeter plus 40 um"

