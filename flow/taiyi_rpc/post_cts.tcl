set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# leaves of the ungated tree
# a leaf is a net of the tree that clocks a register or a clock gate. only nets that
# the clock port reaches through buffers alone are taken, so that no macro is hung
# behind a clock gate.
foreach pin [all_registers -clock_pins] {
    set sink([sta::sta_to_db_pin $pin]) 1
}
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            set sink($iterm) 1
        }
    }
}
set leaves {}
foreach root [lsort -unique [lmap pin $::macro_clock_pins {lindex $pin 1}]] {
    set nets [list $root]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[info exists sink($iterm)]} {
                set is_leaf 1
            } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        set driver [$net getFirstOutput]
        if {$is_leaf && $driver ne "NULL"} {
            lappend leaves [list $net {*}[lrange [$driver getAvgXY] 1 2]]
        }
    }
}

# macro clock pins onto the tree
# each macro gets a buffer of its own beside its clock pins, fed from the leaf whose
# driver is nearest. a leaf of the clock gates is clocked a little ahead of the
# registers, which adds hold slack at the macro inputs. the buffer is made in the
# database, since insert_buffer stops here on the parasitics state (EST-0104).
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
set macro_pins {}
foreach pin $::macro_clock_pins {
    set iterm [lindex $pin 0]
    dict lappend macro_pins [$iterm getInst] $iterm
}
dict for {inst iterms} $macro_pins {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 943 "no ungated leaf for [$inst getName]"
    }
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $best
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 944 [format "%s on a buffer from %s, driver %.1f um away" [$inst getName] [$best getName] \
        [expr {double($best_distance) / $dbu}]]
    incr index
}

# clock ports
# the port's driver from the constraints is a BUFx4, too weak for the wire to the first
# buffer of the clk_snp trunk. a port net slower than the target gets a tree buffer
# at the pin, which delays every sink of that clock alike. repair_clock_nets with a
# short wire length is no cure, since it puts small buffers into single branches of
# the tree and unbalances it by up to 190 ps.
estimate_parasitics -placement
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port_net [get_nets [get_full_name $source]]
        set slowest 0.0
        foreach pin [get_pins -of_objects $port_net] {
            set slowest [expr {max($slowest, [get_property $pin slew_max])}]
        }
        if {$slowest <= $::env(CLOCK_SLEW_TARGET)} {
            continue
        }
        set bterm [$block findBTerm [get_full_name $source]]
        set net [$bterm getNet]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set buffer [odb::dbInst_create $block $buffer_master [get_full_name $source]_port_buffer]
        set tree [odb::dbNet_create $block [get_full_name $source]_port_tree]
        $tree setSigType CLOCK
        foreach iterm [$net getITerms] {
            $iterm connect $tree
        }
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $tree
            }
        }
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        utl::info FLW 947 [format "%s: port net at %.1f ps, buffer added at the pin" [get_full_name $source] $slowest]
    }
}

# clock slew
# every tree driver whose net is slower than the target at any pin is swapped for the
# next size, twice over. the parasitics are estimated afresh first, since the
# resizer refuses a netlist that changed under it (EST-0104).
estimate_parasitics -placement
set next_size {
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
    ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}
proc size_clock_drivers {next_size target} {
    set resized 0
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
            if {$slowest <= $target || [llength $driver] != 1} {
                continue
            }
            set inst [get_cells -of_objects $driver]
            set master [get_property $inst ref_name]
            if {[dict exists $next_size $master]} {
                replace_cell $inst [dict get $next_size $master]
                incr resized
            }
        }
    }
    return $resized
}
foreach pass {1 2} {
    utl::info FLW 946 "[size_clock_drivers $next_size $::env(CLOCK_SLEW_TARGET)] clock drivers sized up"
}

# slow tree nets
# nets still slower than the target are split before timing repair, so that hold and
# setup are repaired on the tree that is routed.
source $::env(FLOW_SCRIPTS)/clock_split.tcl
set split_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
foreach pass {1 2} {
    estimate_parasitics -placement
    utl::info FLW 949 "[split_slow_clock_nets $split_master $::env(CLOCK_SLEW_TARGET)] slow tree nets split"
}

# a split buffer is a BUFx12 and can be slow on its own net (105 ps on the jump-rule
# trial's tree), so the drivers are sized once more after the splits.
foreach pass {1 2} {
    estimate_parasitics -placement
    utl::info FLW 946 "[size_clock_drivers $next_size $::env(CLOCK_SLEW_TARGET)] clock drivers sized up"
}

# constraints with the tree built
# port budgets count from the mean clock arrival, which the SDC reads from the tree
# once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
estimate_parasitics -placement

# slew and load of the clock gate enables, which the clones spread, then setup and
# hold at both corners
repair_design_helper

# delay cells for hold
# the platform's *xp* pattern bars the HB delay cells along with the weak cells. hold
# repair takes them, since one delay cell does the work of several buffers.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing_helper
detailed_placement
check_placement -verbose

# tree and repair buffers join the supplies
global_connect
