set block [ord::get_db_block]

# macro clock pins off the clock nets
# the pins and their nets are kept in a global for post_cts.tcl, which runs later in
# the same session.
set ::macro_clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend ::macro_clock_pins [list $iterm $net]
            }
        }
    }
}
if {[llength $::macro_clock_pins] == 0} {
    utl::error FLW 941 "no macro clock pin found on a clock net"
}
foreach pin $::macro_clock_pins {
    [lindex $pin 0] disconnect
}
utl::info FLW 942 "[llength $::macro_clock_pins] macro clock pins taken off their clock nets"

# clock gate clones
# a gate with hundreds of registers gets a deep tree of its own, which clocks the gate
# up to 250 ps ahead of its registers and costs its enable that time. such a gate is
# split into clones of at most 64 registers each, by halving its registers along the
# longer side of their box. every clone takes the gate's clock, enable and test
# enable, and is placed at the centre of its registers.
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set points [lmap iterm $sinks {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_sinks [lrange $sorted $half end] $limit]]
}

proc centre {sinks} {
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# a gate whose enable comes from an input port through a few gates keeps one
# instance. the port leaves the enable little of the cycle, and clones spread over
# their registers' box draw that net across the die (17 clones of the completion
# gate missed setup by 41 ps after the first tree).
proc from_input_port {net depth} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    set driver [$net getFirstOutput]
    if {$depth == 0 || $driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    if {[regexp {^(DFF|SDF|ICG|DLL|DHL)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [from_input_port [$iterm getNet] [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

set gates [lmap inst [$block getInsts] {expr {[regexp {^ICG} [[$inst getMaster] getName]] ? $inst : [continue]}}]
set clones 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    if {[from_input_port [[$gate findITerm ENA] getNet] 3]} {
        utl::info FLW 946 "[$gate getName] keeps one instance, its enable comes from an input port"
        continue
    }
    set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set groups [split_sinks $sinks 64]
    if {[llength $groups] == 1} {
        continue
    }
    $gate setLocation {*}[centre [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
        set net [odb::dbNet_create $block [$gated getName]_clone_$index]
        $net setSigType CLOCK
        foreach iterm [$gate getITerms] {
            set name [[$iterm getMTerm] getName]
            if {$name eq "GCLK"} {
                [$clone findITerm $name] connect $net
            } elseif {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                [$clone findITerm $name] connect [$iterm getNet]
            }
        }
        foreach iterm $group {
            $iterm connect $net
        }
        $clone setLocation {*}[centre $group]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
global_connect
utl::info FLW 945 "$clones clock gate clones added"
