# Guntur-FRC repair helpers

# Remove the chains of single-load rebuffer cells that repair_timing strings along a path.
# In the ECO stage of release 1.1's routed database, 33 sg13g2_buf_2 in a row (about 4 ns) sat on the worst setup path,
# into a prefetch page register. A chain is a run of rebuffer cells in which each one drives only the next, and only
# chains of min_length cells or more are removed. remove_buffers is given the cells by name, because without cells it
# removes every buffer in the design, the clock trees too.
proc remove_buffer_chains {{min_length 4}} {
    set block [ord::get_db_block]
    set next [dict create]
    set has_previous [dict create]
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads [lmap iterm [[$output getNet] getITerms] {
            expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}
        }]
        if {[llength $loads] == 1 && [llength [[$output getNet] getBTerms]] == 0 &&
                [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set next [$inst getName] [[lindex $loads 0] getName]
            dict set has_previous [[lindex $loads 0] getName] 1
        }
    }

    # Walk each chain from its head
    set doomed {}
    set chains 0
    dict for {head follower} $next {
        if {[dict exists $has_previous $head]} continue
        set chain [list $head]
        set name $head
        while {[dict exists $next $name]} {
            set name [dict get $next $name]
            lappend chain $name
        }
        if {[llength $chain] >= $min_length} {
            lappend doomed {*}$chain
            incr chains
        }
    }
    puts "rebuffer chains of $min_length or more: $chains, [llength $doomed] cells removed"
    if {[llength $doomed] > 0} {
        remove_buffers {*}[get_cells $doomed]
    }
    return [llength $doomed]
}

# Give the mean, least and greatest clock arrival over a set of clock pins
proc tree_latency {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival < 1e10} {
            lappend values $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Hang each clock sink that a tree net drives from far away on a leaf buffer beside it.
# The tree builder can leave a few sinks on an upper-level net whose wire runs round a macro row. In release 1.3
# capture front end 1's lane registers hung on a capture tree net with 2.7 mm of wire that crossed two macro rows
# (627 ps of clock pin slew at the typical corner), while a leaf buffer of that net stood 13 um from them with eight
# loads. A sink pin over 300 um from its driver moves to a leaf buffer of the same net within 60 um that drives fewer
# than eight loads, or else gets a new buffer beside it, of the nearest leaf's type so that it keeps that leaf's delay.
# Later far sinks can share the new buffer.
proc hang_far_clock_sinks {} {
    set block [ord::get_db_block]
    set moved 0
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set leaves {}
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                set output [[$load findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend leaves [list $x $y $output [$load getMaster]]
                }
            } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK} &&
                    abs($x - $driver_x) + abs($y - $driver_y) > [dbu 300.0]} {
                lappend far [list $x $y $iterm]
            }
        }
        foreach sink $far {
            lassign $sink x y iterm
            set best ""
            set nearest ""
            set best_distance [dbu 60.0]
            set nearest_distance [dbu 60.0]
            foreach leaf $leaves {
                lassign $leaf leaf_x leaf_y output master
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                set loads [llength [lsearch -all [lmap term [$output getITerms] {$term isOutputSignal}] 0]]
                if {$distance < $nearest_distance} {
                    set nearest $master
                    set nearest_distance $distance
                }
                if {$distance < $best_distance && $loads < 8} {
                    set best $output
                    set best_distance $distance
                }
            }
            set sink_name [[$iterm getInst] getName]
            $iterm disconnect
            if {$best ne ""} {
                $iterm connect $best
                puts "clock sink $sink_name moved from [$net getName] to [$best getName]"
                incr moved
                continue
            }
            if {$nearest eq ""} {
                set nearest [[ord::get_db] findMaster sg13g2_buf_8]
            }
            set name "clkbuf_far_$added"
            while {[$block findInst $name] ne "NULL"} {
                set name "clkbuf_far_[incr added]"
            }
            set buffer [odb::dbInst_create $block $nearest $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            [$buffer findITerm X] connect $output
            $iterm connect $output
            lappend leaves [list $x $y $output $nearest]
            puts "clock sink $sink_name on [$net getName] given $name ([$nearest getName])"
            incr added
        }
    }
    puts "far clock sinks: $moved moved to a leaf buffer beside them, $added given a buffer of their own"
    return [expr {$moved + $added}]
}

# Give a spot just outside a macro's edge, beside one of its pins, for a cell of the given master
proc beside_macro_pin {iterm master} {
    set macro_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[$macro_box yMin] - [$master getHeight]}]
    } else {
        set y [$macro_box yMax]
    }
    return [list $x $y]
}

# List each SRAM read-data pin with the flop that captures it, as pairs of pin and flop
proc read_capture_flops {} {
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            set loads [lsearch -all -inline -not [lmap term [$net getITerms] {
                expr {[$term isOutputSignal] ? "" : $term}
            }] ""]
            if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
            set flop [[lindex $loads 0] getInst]
            if {[regexp {^sg13g2_s?dfrbp} [[$flop getMaster] getName]]} {
                lappend pairs [list $iterm $flop]
            }
        }
    }
    return $pairs
}

# Move read-capture flops beside their SRAM pins, for the legalizer to seat
proc place_read_capture_flops {pairs} {
    foreach pair $pairs {
        lassign $pair iterm flop
        $flop setLocation {*}[beside_macro_pin $iterm [$flop getMaster]]
        $flop setPlacementStatus PLACED
    }
    puts "read capture: [llength $pairs] flops moved beside their SRAM pins"
}

# Move each reset pin that misses recovery from an input port up the port's buffer tree.
# Hold repair pads the tree for removal at flops clocked late, and a flop clocked early on the same branch then misses
# recovery. In release 1.5 hrdata[27] missed by 0.268 ns behind two delay cells that the routing stage had put in for
# removal elsewhere on its branch. A pin moves to the first net up the tree that gives it the margin, has fewer than
# eight loads and leaves its removal slack at the margin or more.
proc move_reset_pins_up {port margin} {
    set pins {}
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -corner slow -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[string match */RESET_B [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    set moved 0
    foreach pin $pins {
        set name [get_full_name $pin]
        set recovery [get_property $pin slack_max]
        set removal [dict create]
        foreach corner {slow fast} {
            set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
            dict set removal $corner [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]

        # Climb the port's buffers and delay cells while removal keeps the margin at both corners
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set target NULL
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
            set source [$net getFirstOutput]
            set source_pin [get_ports $port]
            if {$source ne "NULL"} {
                set source_name "[[$source getInst] getName]/[[$source getMTerm] getName]"
                set source_pin [get_pins [string map {\[ \\[ \] \\]} $source_name]]
            }
            set gain [expr {$late - [get_property $source_pin arrival_max_rise]}]
            set early_gain [expr {$early - [get_property $source_pin arrival_min_rise]}]
            if {[dict get $removal slow] - $gain < $margin || [dict get $removal fast] - $early_gain < $margin} break
            set loads [llength [lsearch -all [lmap term [$net getITerms] {$term isOutputSignal}] 0]]
            incr loads [llength [$net getBTerms]]
            if {$loads < 8 && $recovery + $gain >= $margin} {
                set target $net
                break
            }
        }
        if {$target eq "NULL"} {
            puts [format "reset pin %s: recovery %.3f ns, removal %.3f and %.3f ns, left in place" $name $recovery \
                [dict get $removal slow] [dict get $removal fast]]
            continue
        }
        $iterm disconnect
        $iterm connect $target
        puts [format "reset pin %s: recovery %.3f ns, removal %.3f and %.3f ns, moved %.3f ns up to %s" $name $recovery \
            [dict get $removal slow] [dict get $removal fast] $gain [$target getName]]
        incr moved
    }
    return $moved
}
