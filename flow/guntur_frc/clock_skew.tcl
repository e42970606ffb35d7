# Guntur-FRC clock skew pads on the routed database
#
# The trees are built and balanced on placement estimates, and the ECO stage moves late loads and pads early clock
# gates on its own extraction, but a few branches still come well before their tree's latest register. On the extraction
# of release 1.9 (hd, slow corner) the capture tree's registers behind the delay chain of clk_cap, among them the
# u_cap_cfg_crossing flops, came at 3.02 ns against 3.60 ns at capture queue 0's SRAM clock pin (skew 0.574 ns), and the
# core tree's u_core_stat_crossing hold flops at 2.79 ns against 3.42 ns (skew 0.628 ns).
# The procedures below bring such branches later, working each tree from its top down. A clock net with an early register
# whose registers all stay at least 0.12 ns under the ceiling (a margin under the tree's latest register) gets pad
# buffers at its driver that take all its loads, one at a time, until its earliest register reaches the tree's goal. A
# pad that takes one of its registers past the ceiling, or the design's worst setup slack under a floor, is taken out
# again. What stays early is worked in the branches below the net, and the early registers on the net itself get pad
# buffers beside them.

# The pin of the timer for a database pin
proc skew_sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc skew_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        error "no clock arrives at [get_full_name $pin]"
    }
    return $arrival
}

# The loads of a clock net: a list of {child net} for buffers, delay cells, inverters and clock gates, and {sink iterm}
# for register and SRAM clock pins. Antenna diodes are left out.
proc skew_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend loads [list child [[$inst findITerm X] getNet]]
        } elseif {[regexp {^sg13g2_inv} $master]} {
            lappend loads [list child [[$inst findITerm Y] getNet]]
        } elseif {[string match sg13g2_slgcp* $master]} {
            lappend loads [list child [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {^sg13g2_(s?df|dll)} $master] || [[$inst getMaster] isBlock]} {
            lappend loads [list sink $iterm]
        }
    }
    return $loads
}

# The register and SRAM clock pins (timer pins) below a clock net
proc skew_net_sinks {net} {
    set pins {}
    foreach load [skew_net_loads $net] {
        lassign $load kind object
        if {$kind eq "sink"} {
            lappend pins [skew_sta_pin $object]
        } elseif {$object ne "NULL"} {
            lappend pins {*}[skew_net_sinks $object]
        }
    }
    return $pins
}

proc skew_span {pins} {
    set values [lmap pin $pins {skew_arrival $pin}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Each tree's register and SRAM clock pins, by the tree's top cell
proc skew_tree_pins {tops} {
    set trees [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(s?df|dll)} [$master getName]]} {
            set terms [list [$inst findITerm CLK]]
        } elseif {[$master isBlock]} {
            set terms [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
        } else {
            continue
        }
        foreach iterm $terms {
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set top [clock_tree_top [$iterm getNet]]
            if {$top in $tops} {
                dict lappend trees $top [skew_sta_pin $iterm]
            }
        }
    }
    return $trees
}

# Pad the branch of one clock net. goal is the arrival that its earliest register should reach, and ceiling the latest
# arrival that a pad may give any register. The whole net is padded first where its registers leave room; what stays
# early is worked in the branches below, and the early registers on the net itself get pads beside them.
# Returns the number of pads.
proc skew_fix {net goal ceiling} {
    set sinks [skew_net_sinks $net]
    if {[llength $sinks] == 0} {
        return 0
    }
    lassign [skew_span $sinks] low high
    if {$low >= $goal} {
        return 0
    }
    set count 0
    if {$high + 0.12 <= $ceiling && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        lassign [$driver getLocation] x y
        # A pad that is taken out again can take the net with it, so the net is found again from a load
        set load NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set load $iterm
                break
            }
        }
        incr count [skew_pad $net {} [expr {[string match sg13g2_buf_* $master] ? $master : "sg13g2_buf_8"}] $x $y \
            $goal $ceiling]
        set net [$load getNet]
        lassign [skew_span $sinks] low high
        if {$low >= $goal} {
            return $count
        }
    }
    set early {}
    foreach load [skew_net_loads $net] {
        lassign $load kind object
        if {$kind eq "child"} {
            if {$object ne "NULL"} {
                incr count [skew_fix $object $goal $ceiling]
            }
        } elseif {[skew_arrival [skew_sta_pin $object]] < $goal} {
            lappend early [skew_sta_pin $object]
        }
    }
    if {[llength $early] > 0} {
        set x 0
        set y 0
        foreach pin $early {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
            incr x $px
            incr y $py
        }
        incr count [skew_pad $net $early sg13g2_buf_4 [expr {$x / [llength $early]}] [expr {$y / [llength $early]}] \
            $goal $ceiling]
    }
    return $count
}

proc worst_setup_slack {} {
    set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

# Pad a net, or only the given load pins of it, with cells of one type at one place, one at a time, until its registers'
# earliest arrival reaches goal. A pad that takes any of them past ceiling, or the design's worst setup slack at the slow
# corner under skew_setup_floor, is taken out again. Returns the number of pads.
proc skew_pad {net pins cell x y goal ceiling} {
    set block [ord::get_db_block]
    set name [$net getName]
    set sinks [expr {[llength $pins] ? $pins : [skew_net_sinks $net]}]
    lassign [skew_span $sinks] first_low first_high
    set low $first_low
    set high $first_high
    set pads 0
    while {$pads < 4 && $low < $goal} {
        set pad "clock_skew_pad_[incr ::skew_pads]"
        if {$pads == 0 && [llength $pins]} {
            set inst [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins -buffer_name $pad \
                -net_name ${pad}_net -location [list [micron $x] [micron $y]]]
            set net [[[$block findInst [get_full_name $inst]] findITerm X] getNet]
            $net setSigType CLOCK
        } else {
            set inst [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name $pad -net_name ${pad}_in \
                -location [list [micron $x] [micron $y]]]
            [[[$block findInst [get_full_name $inst]] findITerm A] getNet] setSigType CLOCK
        }
        lassign [skew_span $sinks] next_low next_high
        if {$next_high > $ceiling || [worst_setup_slack] < $::skew_setup_floor} {
            remove_buffers $inst
            break
        }
        incr pads
        set low $next_low
        set high $next_high
    }
    puts [format "skew: %s%s, %d registers from %.3f-%.3f to %.3f-%.3f ns with %d %s" $name \
        [expr {[llength $pins] ? " (early loads)" : ""}] [llength $sinks] $first_low $first_high $low $high $pads $cell]
    return $pads
}

# Pad every tree towards a skew of `skew` ns under its latest register, keeping `margin` ns under that register and the
# worst setup slack at 0.02 ns, or at its figure before the pads where that is less.
# Returns the number of pads.
proc pad_early_branches {tops skew margin} {
    set ::skew_pads 0
    set ::skew_setup_floor [expr {min([worst_setup_slack], 0.02)}]
    set count 0
    dict for {top pins} [skew_tree_pins $tops] {
        lassign [skew_span $pins] low high
        set goal [expr {$high - $skew}]
        set root NULL
        foreach iterm [[[ord::get_db_block] findInst $top] getITerms] {
            if {[$iterm isOutputSignal]} {
                set root [$iterm getNet]
            }
        }
        puts [format "skew: tree %s, %d registers, %.3f to %.3f ns, goal %.3f ns" $top [llength $pins] $low $high $goal]
        incr count [skew_fix $root $goal [expr {$high - $margin}]]
    }
    return $count
}

# Each tree's registers: least and greatest arrival and skew
proc report_tree_skew {tops} {
    set figures [dict create]
    dict for {top pins} [skew_tree_pins $tops] {
        lassign [skew_span $pins] low high
        dict set figures $top [list $low $high [expr {$high - $low}]]
        puts [format "skew: tree %-40s %5d registers %.3f to %.3f ns, skew %.3f ns" $top [llength $pins] $low $high \
            [expr {$high - $low}]]
    }
    return $figures
}
