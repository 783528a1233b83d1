source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT_SDC)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# every change here swaps a cell for its twin of another threshold voltage, which has
# the same footprint and pins, since the kit's three libraries differ only in their
# implant layers. no cell moves and no wire changes, so the extracted parasitics of
# the routed database time the result exactly, and nothing is routed again.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_NAME)_before.spef
}

proc worst {delay} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    return [expr {$path eq "" ? 0.0 : [sta::time_sta_ui [$path slack]]}]
}

# odb keeps the brackets of a name escaped, so the name is a literal pattern here
proc timing_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc twin {master vt} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_$vt]
}

utl::info FLW 971 [format "routed database: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst max] [worst min]]

# the hold slack that no change below may go under
set hold_floor [expr {min([worst min], $::env(ECO_FIX_HOLD_FLOOR))}]

# clock slew
# the slowest leaf nets are long M2 and M3 wires in the north band, where the wire and
# not the driver sets the slew at the far pins. the driver of every tree net with a pin
# over the target is swapped to the super-low threshold voltage, whose sharper edge
# is what is left to gain there.
proc slow_clock_nets {target} {
    set found {}
    foreach db_net [sta::find_all_clk_nets] {
        set net [sta::find_net [$db_net getName]]
        set slowest 0.0
        foreach pin [get_pins -of_objects $net] {
            set slowest [expr {max($slowest, [get_property $pin slew_max])}]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$slowest > $target && [llength $driver] == 1} {
            lappend found [list [get_cells -of_objects $driver] $slowest]
        }
    }
    return $found
}

foreach entry [slow_clock_nets $::env(ECO_FIX_CLOCK_SLEW)] {
    lassign $entry driver slowest
    set master [get_property $driver ref_name]
    if {[string match *_SL $master] || ![get_property $driver is_buffer]} {
        utl::warn FLW 986 [format "%s (%s): %.1f ps on its net, no faster twin" [get_full_name $driver] $master $slowest]
        continue
    }
    replace_cell $driver [twin $master SL]
    set hold [worst min]
    if {$hold < $hold_floor} {
        replace_cell $driver $master
        utl::warn FLW 987 [format "%s at the super-low threshold voltage leaves hold slack at %.1f ps, not swapped" \
            [get_full_name $driver] $hold]
        continue
    }
    utl::info FLW 972 [format "%s: %.1f ps on its net, swapped to %s" [get_full_name $driver] $slowest [twin $master SL]]
}
foreach entry [slow_clock_nets $::env(ECO_FIX_CLOCK_SLEW)] {
    lassign $entry driver slowest
    utl::warn FLW 973 [format "%s still drives a pin at %.1f ps" [get_full_name $driver] $slowest]
}

# port registers
# sign-off holds the clock arrival at every register on a port path to within 5% of
# the period of the mean over all registers, each arrival taken midway between early
# and late at the slow corner.
proc arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $corner " [$path tag]]} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {[llength $times] == 0} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc passes {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc port_registers {} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(scan_|test_mode|rst_)} [$bterm getName]]} {
            continue
        }
        set nets [list $net]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} {
                    continue
                }
                if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
                    continue
                }
                set clock [$inst findITerm CLK]
                if {$clock ne "NULL" && [[$inst getMaster] getType] eq "CORE"
                    && ![string match ICG* [[$inst getMaster] getName]]} {
                    dict set found [$inst getName] $clock
                } elseif {[passes $inst]} {
                    foreach other [$inst getITerms] {
                        if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && $other ne $iterm} {
                            lappend nets [$other getNet]
                        }
                    }
                }
            }
        }
    }
    return $found
}

proc port_spread {clock_name} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock $clock_name] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            continue
        }
        set time [arrival $pin slow]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    set mean [expr {$sum / $count}]
    set offsets {}
    foreach {name iterm} [port_registers] {
        set pin [timing_pin $iterm]
        if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock_name} {
            continue
        }
        set time [arrival $pin slow]
        if {$time ne ""} {
            lappend offsets [list $pin [expr {$time - $mean}]]
        }
    }
    return [list $mean [lsort -real -index 1 $offsets]]
}

# clock buffers from a register's clock pin up to its clock gate or port
proc clock_parents {pin} {
    set parents {}
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set inst [get_cells -of_objects $driver]
        if {![get_property $inst is_buffer]} {
            break
        }
        lappend parents $inst
        set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    }
    return $parents
}

# early port registers are slowed by swapping clock buffers above them to the regular
# threshold voltage, and late ones sped up by swapping those to the super-low one,
# which keeps every cell's place and wires. under a clock gate the buffer nearest the
# gate is taken first, since the registers of one gate are early or late together.
# on the ungated tree the buffer nearest the register is taken, since the higher
# buffers there clock most of the block.
proc under_gate {pin} {
    set top [lindex [clock_parents $pin] end]
    if {$top eq ""} {
        set net [get_nets -of_objects $pin]
    } else {
        set net [get_nets -of_objects [get_pins -of_objects $top -filter "direction == input"]]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $driver] == 1 && [get_property [get_cells -of_objects $driver] is_clock_gate]}]
}

proc buffers_to_swap {pins vt} {
    set chosen {}
    foreach pin $pins {
        set parents [clock_parents $pin]
        if {[under_gate $pin]} {
            set parents [lreverse $parents]
        }
        foreach inst $parents {
            set master [get_property $inst ref_name]
            if {[string match *_ASAP7_75t_L $master] && [get_lib_cells -quiet */[twin $master $vt]] ne ""} {
                if {[get_full_name $inst] ni [lmap chosen_inst $chosen {get_full_name $chosen_inst}]} {
                    lappend chosen $inst
                }
                break
            }
        }
    }
    return $chosen
}

foreach clock_name {clk_core clk_snp} {
    set bound [expr {0.05 * [get_property [get_clocks $clock_name] period] - $::env(ECO_FIX_PORT_MARGIN)}]
    for {set step 0} {$step < 12} {incr step} {
        lassign [port_spread $clock_name] mean offsets
        set earliest [lindex $offsets 0 1]
        set latest [lindex $offsets end 1]
        utl::info FLW 974 [format "%s: mean arrival %.1f ps, port registers from %.1f to %.1f ps of it" \
            $clock_name $mean $earliest $latest]
        set early [lmap entry $offsets {expr {[lindex $entry 1] < -$bound ? [lindex $entry 0] : [continue]}}]
        set late [lmap entry $offsets {expr {[lindex $entry 1] > $bound ? [lindex $entry 0] : [continue]}}]
        if {[llength $early] > 0} {
            set pins $early
            set vt R
        } elseif {[llength $late] > 0} {
            set pins $late
            set vt SL
        } else {
            break
        }
        set chosen [buffers_to_swap $pins $vt]
        if {[llength $chosen] == 0} {
            utl::warn FLW 975 "[llength $pins] port registers of $clock_name outside the bound have no buffer left to swap"
            break
        }
        set masters [lmap inst $chosen {get_property $inst ref_name}]
        foreach inst $chosen master $masters {
            replace_cell $inst [twin $master $vt]
        }
        set after [lindex [port_spread $clock_name] 1]
        set new_earliest [lindex $after 0 1]
        set new_latest [lindex $after end 1]
        if {[worst min] < $hold_floor || $new_latest > max($bound, $latest) || $new_earliest < min(-$bound, $earliest)} {
            foreach inst $chosen master $masters {
                replace_cell $inst $master
            }
            utl::warn FLW 976 "[llength $chosen] clock buffers of $clock_name at $vt break hold or the other bound, left as they were"
            break
        }
        utl::info FLW 977 "[llength $pins] port registers of $clock_name outside the bound: [llength $chosen] clock buffers swapped to $vt, [join [lmap inst $chosen {get_full_name $inst}] { }]"
    }
    set offsets [lindex [port_spread $clock_name] 1]
    dict set port_bounds $clock_name [list [expr {min(-$bound, [lindex $offsets 0 1])}] [expr {max($bound, [lindex $offsets end 1])}]]
}

# setup by threshold voltage
# the worst endpoint's path is taken one at a time. the twelve cells on it with the
# slowest output slews, the launching register included, are tried at the faster
# threshold voltages, until one change brings the endpoint to the target. the change that gains most stays, if it makes no
# endpoint worse than the worst before and no hold slack worse than the floor.
# a path's pins run from its endpoint back to the clock source. a clock buffer above
# the launching register also clocks port registers, so its change stays only if every
# port register is still inside the bounds that the balance above left.
proc faster {master} {
    regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt
    set names {}
    foreach other [lrange {R L SL} [expr {[lsearch {R L SL} $vt] + 1}] end] {
        if {[get_lib_cells -quiet */[twin $master $other]] ne ""} {
            lappend names [twin $master $other]
        }
    }
    return $names
}

proc ports_balanced {} {
    foreach {clock_name limits} $::port_bounds {
        set offsets [lindex [port_spread $clock_name] 1]
        if {[lindex $offsets 0 1] < [lindex $limits 0] - 0.05 || [lindex $offsets end 1] > [lindex $limits 1] + 0.05} {
            return 0
        }
    }
    return 1
}

proc endpoint_slack {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    return [expr {$path eq "" ? 1e9 : [sta::time_sta_ui [$path slack]]}]
}

set target $::env(ECO_FIX_SETUP_TARGET)
set sized 0
set stuck {}
for {set step 0} {$step < $::env(ECO_FIX_STEPS)} {incr step} {
    set path ""
    foreach candidate [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -slack_max $target] {
        if {[get_full_name [$candidate pin]] ni $stuck} {
            set path $candidate
            break
        }
    }
    if {$path eq ""} {
        break
    }
    set endpoint [$path pin]
    set now [sta::time_sta_ui [$path slack]]
    set path_pins [lrange [[$path path] pins] 1 end]

    # every timing query frees the paths of the one before
    set floor [expr {min([worst max], $target)}]
    set stages {}
    set clock_side 0
    foreach pin $path_pins {
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        lappend stages [list $inst [get_property $pin slew_max] $clock_side]
        set master [[sta::sta_to_db_inst $inst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
            set clock_side 1
        }
    }
    set stages [lrange [lsort -real -decreasing -index 1 $stages] 0 11]

    set best ""
    set best_slack $now
    foreach stage $stages {
        lassign $stage inst slew clock_side
        set master [get_property $inst ref_name]
        if {[regexp {^(ICG|DHL|DLL|TIE)} $master]} {
            continue
        }
        foreach name [faster $master] {
            replace_cell $inst $name
            set slack [endpoint_slack $endpoint]
            if {$slack > $best_slack + 0.1 && [worst max] >= $floor - 0.05 && [worst min] >= $hold_floor
                    && (!$clock_side || [ports_balanced])} {
                set best [list $inst $name]
                set best_slack $slack
            }
            replace_cell $inst $master
            if {$best_slack >= $target} {
                break
            }
        }
        if {$best_slack >= $target} {
            break
        }
    }
    if {$best eq ""} {
        lappend stuck [get_full_name $endpoint]
        continue
    }
    replace_cell {*}$best
    incr sized
    utl::info FLW 978 [format "%s: %.1f to %.1f ps, %s as %s" [get_full_name $endpoint] $now $best_slack \
        [get_full_name [lindex $best 0]] [lindex $best 1]]
}
utl::info FLW 979 [format "setup: %d cells changed, %d endpoints left below %.1f ps, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $sized [llength $stuck] $target [worst max] [worst min]]

# hold by threshold voltage
# hold inside a block reads 4 to 6 ps worse in flat timing at the top than in the block
# alone (the notes of the sign-off command, closing), so hold is brought up to a
# target by the same kind of swap. the worst endpoint under the target is taken one at
# a time, and each data cell on its path is tried at the slower threshold voltages.
# the change that gains most stays, if it keeps every setup slack at the setup target
# or at the worst before, whichever is lower.
proc slower {master} {
    regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt
    set names {}
    foreach other [lrange {SL L R} [expr {[lsearch {SL L R} $vt] + 1}] end] {
        if {[get_lib_cells -quiet */[twin $master $other]] ne ""} {
            lappend names [twin $master $other]
        }
    }
    return $names
}

proc endpoint_hold {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    return [expr {$path eq "" ? 1e9 : [sta::time_sta_ui [$path slack]]}]
}

set hold_target $::env(ECO_FIX_HOLD_TARGET)
set setup_floor [expr {min([worst max], $target)}]
set slowed 0
set stuck {}
for {set step 0} {$step < $::env(ECO_FIX_STEPS)} {incr step} {
    set path ""
    foreach candidate [find_timing_paths -path_delay min -sort_by_slack -group_path_count 50 -slack_max $hold_target] {
        if {[get_full_name [$candidate pin]] ni $stuck} {
            set path $candidate
            break
        }
    }
    if {$path eq ""} {
        break
    }
    set endpoint [$path pin]
    set now [sta::time_sta_ui [$path slack]]

    # the data path is read back from the endpoint to the launching register or macro.
    # the clock tree above it is left alone, since it also clocks the capturing side of
    # other paths.
    set cells {}
    foreach pin [[$path path] pins] {
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        lappend cells $inst
        set master [[sta::sta_to_db_inst $inst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
            break
        }
    }

    set best ""
    set best_slack $now
    foreach inst $cells {
        set master [get_property $inst ref_name]
        if {[regexp {^(ICG|TIE)} $master] || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            continue
        }
        foreach name [slower $master] {
            replace_cell $inst $name
            set slack [endpoint_hold $endpoint]
            if {$slack > $best_slack + 0.1 && [worst max] >= $setup_floor - 0.05} {
                set best [list $inst $name]
                set best_slack $slack
            }
            replace_cell $inst $master
        }
    }
    if {$best eq ""} {
        lappend stuck [get_full_name $endpoint]
        continue
    }
    replace_cell {*}$best
    incr slowed
    utl::info FLW 980 [format "%s: hold %.1f to %.1f ps, %s as %s" [get_full_name $endpoint] $now $best_slack \
        [get_full_name [lindex $best 0]] [lindex $best 1]]
}
utl::info FLW 981 [format "hold: %d cells changed, %d endpoints left below %.1f ps, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $slowed [llength $stuck] $hold_target [worst max] [worst min]]

# port registers after every swap
foreach clock_name {clk_core clk_snp} {
    lassign [port_spread $clock_name] mean offsets
    utl::info FLW 982 [format "%s after the swaps: mean arrival %.1f ps, port registers from %.1f to %.1f ps of it" \
        $clock_name $mean [lindex $offsets 0 1] [lindex $offsets end 1]]
}

write_db $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_NAME).sdc
