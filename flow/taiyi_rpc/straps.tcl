source $::env(FLOW_SCRIPTS)/bumps.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set v6 [$tech findVia VIA67]

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc layer_boxes {net layer} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

# V6 cuts, staggered
# free M7 tracks come in pairs 64 nm apart, and cuts side by side on a pair stand
# 32 nm apart against the 45 nm of V6.S.1-2-3. each wire takes cuts 0.16 um apart,
# and the second wire of a pair is shifted by half of that.
proc add_cuts {wire k x y_low y_high} {
    set v6 [[ord::get_db_tech] findVia VIA67]
    set cut_pitch 0.160
    set cut_size 0.032
    set y [expr {$y_low + $cut_size / 2 + ($k % 3 == 2 ? $cut_pitch / 2 : 0)}]
    while {$y + $cut_size / 2 <= $y_high + 1e-6} {
        odb::dbSBox_create $wire $v6 [dbu $x] [dbu $y] STRIPE
        set y [expr {$y + $cut_pitch}]
    }
}

# M5 to M6 via that pdngen chose for its straps, reused for the bars
proc strap_via {net} {
    set m5 [[ord::get_db_tech] findLayer M5]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getBottomLayer] eq $m5} {
                return [$box getBlockVia]
            }
        }
    }
    utl::error FLW 911 "no M5 to M6 via on [$net getName]"
}

set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire($name) [odb::dbSWire_create $net ROUTED]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set pin($name) [odb::dbBPin_create $bterm]
    $pin($name) setPlacementStatus FIRM
    set m6_straps($name) [layer_boxes $net $m6]
    set m5_straps($name) [layer_boxes $net $m5]
    set m5_via($name) [strap_via $net]
}

# M7 straps
# one VDD and one VSS strap of minimum-width wires at each bump column, full core
# height, cut to every M6 strap of their net. every wire is also a block pin.
set wire_width 0.032
set m6_pad 0.027
foreach {column x_centre} [bumps::columns] {
    foreach name {VDD VSS} {
        foreach track [bumps::strap_tracks $x_centre $name] {
            lassign $track k x
            set box [list [dbu [expr {$x - $wire_width / 2}]] [dbu $core_bottom] \
                [dbu [expr {$x + $wire_width / 2}]] [dbu $core_top]]
            odb::dbSBox_create $wire($name) $m7 {*}$box STRIPE
            odb::dbBox_create $pin($name) $m7 {*}$box
            lappend m7_wires($name) [list $k $x]
            foreach strap $m6_straps($name) {
                # pdngen ends a strap at its last M5 strap, and a cut whose M6 pad
                # overhangs that end puts a jog into M6 (M6.AUX.3)
                if {[$strap xMin] > [dbu [expr {$x - $m6_pad}]] || [$strap xMax] < [dbu [expr {$x + $m6_pad}]]} {
                    continue
                }
                add_cuts $wire($name) $k $x [expr {[$strap yMin] / double($dbu)}] [expr {[$strap yMax] / double($dbu)}]
            }
        }
    }
}

# M6 bars under the bumps
# each bump cell gets bars of its rail between the M6 straps, across the whole cell.
# they tie the strap's wires together under the bump and take V5 cuts down to every
# M5 strap of the rail that they cross.
set bar_height 0.288
set bar_pitch 1.152
set bar_space 0.144
set m6_track_origin 0.016
set m6_track_pitch 0.064
set all_m6 [concat $m6_straps(VDD) $m6_straps(VSS)]
foreach site [bumps::sites] {
    lassign $site column row x_bump y_bump name
    set half [expr {$bumps::size / 2}]
    set left [expr {$x_bump - $half}]
    set right [expr {$x_bump + $half}]
    set n [expr {int(ceil(($y_bump - $half + $bar_height / 2 - $m6_track_origin) / $m6_track_pitch))}]
    while {1} {
        set centre [expr {$m6_track_origin + $n * $m6_track_pitch}]
        set low [expr {$centre - $bar_height / 2}]
        set high [expr {$centre + $bar_height / 2}]
        if {$high > $y_bump + $half} {
            break
        }
        set clear 1
        foreach strap $all_m6 {
            if {[$strap yMin] / double($dbu) < $high + $bar_space && [$strap yMax] / double($dbu) > $low - $bar_space} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            incr n
            continue
        }
        odb::dbSBox_create $wire($name) $m6 [dbu $left] [dbu $low] [dbu $right] [dbu $high] STRIPE
        foreach track $m7_wires($name) {
            lassign $track k x
            if {$x > $left && $x < $right} {
                add_cuts $wire($name) $k $x $low $high
            }
        }
        foreach strap $m5_straps($name) {
            set x_low [expr {[$strap xMin] / double($dbu)}]
            set x_high [expr {[$strap xMax] / double($dbu)}]
            if {$x_low >= $left && $x_high <= $right} {
                odb::dbSBox_create $wire($name) $m5_via($name) [dbu [expr {($x_low + $x_high) / 2}]] [dbu $centre] STRIPE
            }
        }
        incr n [expr {int(round($bar_pitch / $m6_track_pitch))}]
    }
}

foreach name {VDD VSS} {
    puts "straps: $name has [llength $m7_wires($name)] M7 wires"
}
