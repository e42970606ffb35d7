# Guntur-FRC clock loads behind routed detours

# The SRAM rows block Metal1 to Metal4, so a clock net can cross a row only through the gaps between its macros, and the
# gap between staging banks 0 and 1 carries most of the west half's traffic between the bands. A clock net whose route
# the router could not fit there runs round the row's east end: delaynet_2_vo_hd_clk, 257 um between its pins, was
# routed over 2,094 um with 0.8 ns of slew (release 1.6). The R channel's port registers and capture front ends 2 and 3's
# lane registers came up to 0.7 ns and 0.8 ns after their tree's mean in that way.
# Each clock load that comes more than `late` ns after its driver's output on the routed wires moves to a net of the same
# tree, in the same gated branch, whose driver stands in the load's own band: no macro lies in the rectangle between the
# two, the driver is within `reach` um, and its net keeps within the fanout limit of 8. Of those nets it takes the one
# whose estimated arrival at the load comes nearest to the load's arrival without the detour, and at most 0.25 ns before
# or 0.15 ns after it, where the estimate is the driver's output arrival plus 0.05 ns and 0.2 ns a millimetre. Where no
# such driver stands in the band, the load joins a net of its branch one of whose loads does, in the same way, with the
# estimate taken from that load's arrival plus 0.02 ns, if that load comes no more than `late` / 2 ns after its own
# driver: the net's wire then already reaches the band. With drivers alone, the ECO run of 0ac0040 left 56 of 99 late
# loads, among them the lane registers of capture front ends 2 and 3 (cap_hd_clk port register skew 0.651 ns) and the
# register tree's leaves south of the staging row. A load that no such net brings at least 0.15 ns earlier stays where it is:
# registers moved across a row to their clock's driver take their signal nets round the row too.

# The cell that starts a clock net's branch: the nearest driver upstream that is no buffer or delay cell
proc clock_branch_root {net} {
    global clock_branch_roots
    if {$net eq "NULL"} {
        return "none"
    }
    set name [$net getName]
    if {[info exists clock_branch_roots($name)]} {
        return $clock_branch_roots($name)
    }
    set root "port"
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set root [clock_branch_root [[$inst findITerm A] getNet]]
        } else {
            set root [$inst getName]
        }
    }
    set clock_branch_roots($name) $root
    return $root
}

# The buffers between a clock net and the root of its branch
proc clock_branch_path {net} {
    set path {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} break
        lappend path [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
    return $path
}

proc clock_pin_arrival {iterm} {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        return ""
    }
    return $arrival
}

proc clock_net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    return $loads
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove the clock buffers that the moves left without a load, up the tree, with the antenna diodes on their nets.
# A net with only its driver gets no route guide, and the detailed router stops on it with DRT-0222.
proc remove_unloaded_clock_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set above {}
        foreach net $nets {
            set diodes {}
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                    lappend diodes [$iterm getInst]
                } else {
                    incr loads
                }
            }
            set driver [$net getFirstOutput]
            if {$loads > 0 || [llength [$net getBTerms]] || $driver eq "NULL"} continue
            set inst [$driver getInst]
            if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
            lappend above [[$inst findITerm A] getNet]
            foreach diode $diodes {
                odb::dbInst_destroy $diode
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
        set nets [lsort -unique [lsearch -all -inline -not $above NULL]]
    }
    return $removed
}

# Move the clock loads behind detours; with dry_run set, only report the moves. Returns the number of loads moved.
proc move_detoured_clock_loads {late reach {dry_run 0}} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Note every buffer-driven clock net with its driver's place and output arrival, by branch
    set donors [dict create]
    set pin_donors [dict create]
    set detoured {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set out [clock_pin_arrival $driver]
        if {$out eq ""} continue
        lassign [iterm_centre $driver] x y
        dict lappend donors [clock_branch_root $net] [list $net $x $y $out]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq "sg13g2_antennanp"} continue
            set arrival [clock_pin_arrival $iterm]
            if {$arrival eq ""} continue
            if {$arrival - $out > $late} {
                lappend detoured [list $iterm $net $x $y $out $arrival]
            } elseif {$arrival - $out <= $late / 2.0} {
                lassign [iterm_centre $iterm] pin_x pin_y
                dict lappend pin_donors [clock_branch_root $net] [list $net $pin_x $pin_y $arrival]
            }
        }
    }

    set moved 0
    set emptied {}
    set added [dict create]
    foreach entry [lsort -real -decreasing -index 5 $detoured] {
        lassign $entry iterm net driver_x driver_y out arrival
        lassign [iterm_centre $iterm] x y
        set load [$iterm getInst]
        set ideal [expr {$out + 0.05 + 0.0002 * (abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
        set own_path [expr {[string match sg13g2_buf_* [[$load getMaster] getName]] ? [$load getName] : ""}]
        set best ""
        set best_error 1.0
        set root [clock_branch_root $net]
        set candidates {}
        foreach donor [expr {[dict exists $donors $root] ? [dict get $donors $root] : {}}] {
            lappend candidates [list driver {*}$donor]
        }
        foreach donor [expr {[dict exists $pin_donors $root] ? [dict get $pin_donors $root] : {}}] {
            lappend candidates [list pin {*}$donor]
        }
        foreach candidate $candidates {
            lassign $candidate kind other other_x other_y other_out
            if {$kind eq "pin" && $best ne ""} break
            if {$other eq $net} continue
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$distance > [dbu $reach]} continue
            set estimate [expr {$other_out + ($kind eq "driver" ? 0.05 : 0.02) + 0.0002 * $distance / 1000.0}]
            if {$arrival - $estimate < 0.15 || $estimate < $ideal - 0.25 || $estimate > $ideal + 0.15 ||
                    abs($estimate - $ideal) >= $best_error} continue
            set loads [clock_net_loads $other]
            if {$dry_run && [dict exists $added [$other getName]]} {
                incr loads [dict get $added [$other getName]]
            }
            if {$loads >= 8} continue
            set x0 [expr {min($x, $other_x)}]
            set x1 [expr {max($x, $other_x)}]
            set y0 [expr {min($y, $other_y)}]
            set y1 [expr {max($y, $other_y)}]
            set blocked 0
            foreach box $macros {
                lassign $box mx0 my0 mx1 my1
                if {$mx0 < $x1 && $mx1 > $x0 && $my0 < $y1 && $my1 > $y0} {
                    set blocked 1
                    break
                }
            }
            if {$blocked} continue
            if {$own_path ne "" && $own_path in [clock_branch_path $other]} continue
            set best $other
            set best_error [expr {abs($estimate - $ideal)}]
            set best_estimate $estimate
            set best_kind $kind
        }
        set name "[$load getName]/[[$iterm getMTerm] getName]"
        if {$best eq ""} {
            puts [format "clock detour: %s at %.3f ns, %.3f ns after its driver on %s, has no net nearby in its band" \
                $name $arrival [expr {$arrival - $out}] [$net getName]]
            continue
        }
        puts [format "clock detour: %s from %s (%.3f ns) to %s beside its %s (about %.3f ns, %.3f ns without the detour)" \
            $name [$net getName] $arrival [$best getName] [expr {$best_kind eq "pin" ? "load" : "driver"}] $best_estimate \
            $ideal]
        if {$dry_run} {
            dict incr added [$best getName]
        } else {
            $iterm disconnect
            $iterm connect $best
            lappend emptied $net
        }
        incr moved
    }
    set removed [remove_unloaded_clock_buffers [lsort -unique $emptied]]
    puts "clock loads behind detours: [llength $detoured], $moved moved, $removed buffers left without a load removed"
    return $moved
}

# The top of a clock net's tree: the first driver upstream that is no buffer, delay cell or clock gate
proc clock_tree_top {net} {
    global clock_tree_tops
    if {$net eq "NULL"} {
        return "none"
    }
    set name [$net getName]
    if {[info exists clock_tree_tops($name)]} {
        return $clock_tree_tops($name)
    }
    set top "port"
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set top [clock_tree_top [[$inst findITerm A] getNet]]
        } elseif {[string match sg13g2_slgcp* $master]} {
            set top [clock_tree_top [[$inst findITerm CLK] getNet]]
        } else {
            set top [$inst getName]
        }
    }
    set clock_tree_tops($name) $top
    return $top
}

# The register clock pins below a clock net, through buffers, delay cells and clock gates
proc clock_net_registers {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(s?df|dll)} $master]} {
                lappend pins $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_slgcp* $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $pins
}

# Bring the clock gates whose registers come well before their tree's mean towards it.
# The tree builder balances the gated branches coarsely: in release 1.6 the output queues' entry gates, whose branches
# are two buffers deep, clocked 1,632 registers 0.25 to 0.5 ns before the core tree's mean of 3.03 ns at the slow
# corner, which set the tree's skew of 1.4 ns with the detoured loads above. Each clock net that drives only clock gates
# and whose registers come more than `early` ns before their tree's mean gets a chain of delay cells and buffers at its
# driver that takes all its loads, until its registers' mean comes within 0.1 ns of the goal of `early` / 2 ns before the
# tree's mean on placement estimates. Returns the number of nets padded.
proc pad_early_clock_gates {early} {
    set block [ord::get_db_block]
    set tree_pins [dict create]
    set gate_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set gates 0
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_slgcp* $master]} {
                incr gates
            } elseif {$master ne "sg13g2_antennanp"} {
                incr others
            }
        }
        if {$gates > 0 && $others == 0} {
            lappend gate_nets $net
        }
    }
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![regexp {^sg13g2_(s?df|dll)} [[$inst getMaster] getName]]} continue
        dict lappend tree_pins [clock_tree_top [$clock getNet]] [get_pins "[$inst getName]/CLK"]
    }
    set tree_means [dict create]
    dict for {top pins} $tree_pins {
        dict set tree_means $top [lindex [tree_latency $pins] 0]
    }

    # Read every figure before the first edit
    set pads {}
    foreach net $gate_nets {
        set pins [lmap iterm [clock_net_registers $net] {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        if {[llength $pins] == 0} continue
        set mean [lindex [tree_latency $pins] 0]
        set goal [expr {[dict get $tree_means [clock_tree_top $net]] - $early / 2.0}]
        if {$goal - $mean > $early / 2.0} {
            lappend pads [list $net $pins $mean $goal]
        }
    }
    foreach entry $pads {
        lassign $entry net pins mean goal
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set first $mean
        for {set pad 0} {$pad < 6 && $goal - $mean > 0.1} {incr pad} {
            set cell [expr {$goal - $mean > 0.6 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
            set name "clock_gate_pad_[regsub -all {[^A-Za-z0-9]+} [$net getName] _]_$pad"
            set inst [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name $name -net_name ${name}_in \
                -location [list [micron $x] [micron $y]]]
            [[[$block findInst [get_full_name $inst]] findITerm A] getNet] setSigType CLOCK
            set mean [lindex [tree_latency $pins] 0]
        }
        puts [format "clock gates on %s: registers from %.3f to %.3f ns (goal %.3f ns)" [$net getName] $first $mean $goal]
    }
    puts "clock gate nets early by over $early ns: [llength $pads] padded"
    return [llength $pads]
}

# The number of buffers and delay cells between a clock net and the root of its branch
proc clock_branch_depth {net} {
    return [llength [clock_branch_path $net]]
}

# Tell whether every north-south line between two points meets a macro row.
# `rows` holds the macros' boxes with their halo. A route between the points then has to leave their span for a gap
# or a row end.
proc macro_row_between {rows x0 y0 x1 y1} {
    set lower [expr {min($x0, $x1)}]
    set upper [expr {max($x0, $x1)}]
    set bottom [expr {min($y0, $y1)}]
    set top [expr {max($y0, $y1)}]
    set spans {}
    foreach box $rows {
        lassign $box mx0 my0 mx1 my1
        if {$my0 < $top && $my1 > $bottom && $mx0 < $upper && $mx1 > $lower} {
            lappend spans [list $mx0 $mx1]
        }
    }
    if {![llength $spans]} {
        return 0
    }

    # Walk the covered spans from the west
    set reach $lower
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span mx0 mx1
        if {$mx0 > $reach} {
            return 0
        }
        set reach [expr {max($reach, $mx1)}]
        if {$reach >= $upper} {
            return 1
        }
    }
    return 0
}

# Move the clock loads that lie across a macro row from their driver onto a net of their own side.
# The tree builder clusters sinks without regard to the macro rows, so leaves and branches of all four trees reached
# both sides of the staging row (clock loads 150 um apart across it, routed over 2.6 mm round the row's east end), and
# their registers came up to 0.7 ns late. Each such load moves to a net of the same branch and depth whose driver
# stands on its side within `reach` um and which keeps within the fanout limit of 8, the nearest first. A load that no
# such net can take stays where it is. Returns the number of loads moved.
proc regroup_clock_loads_by_band {reach} {
    set block [ord::get_db_block]
    set halo [dbu 10.0]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend rows [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }

    # Note every buffer-driven clock net by branch and depth, with its driver's place and load count
    set donors [dict create]
    set blocked {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        lassign [iterm_centre $driver] x y
        set key [list [clock_branch_root $net] [clock_branch_depth $net]]
        dict lappend donors $key [list $net $x $y]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^sg13g2_(s?df|buf_)} $master]} continue
            lassign [iterm_centre $iterm] load_x load_y
            if {[macro_row_between $rows $x $y $load_x $load_y]} {
                lappend blocked [list $iterm $net $key $load_x $load_y]
            }
        }
    }

    # Move each load to the nearest net of its side that has room
    set loads [dict create]
    set moved 0
    set emptied {}
    foreach entry $blocked {
        lassign $entry iterm net key x y
        set load [$iterm getInst]
        set best ""
        set best_distance [dbu $reach]
        foreach donor [dict get $donors $key] {
            lassign $donor other other_x other_y
            if {$other eq $net} continue
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$distance >= $best_distance || [macro_row_between $rows $x $y $other_x $other_y]} continue
            set name [$other getName]
            if {![dict exists $loads $name]} {
                dict set loads $name [clock_net_loads $other]
            }
            if {[dict get $loads $name] >= 8} continue
            if {[string match sg13g2_buf_* [[$load getMaster] getName]] &&
                    [$load getName] in [clock_branch_path $other]} continue
            set best $other
            set best_distance $distance
        }
        set name "[$load getName]/[[$iterm getMTerm] getName]"
        if {$best eq ""} {
            puts "clock band: $name on [$net getName] lies across a macro row, and no net of its side can take it"
            continue
        }
        puts [format "clock band: %s from %s to %s, %.0f um from its driver" $name [$net getName] [$best getName] \
            [micron $best_distance]]
        $iterm disconnect
        $iterm connect $best
        dict incr loads [$best getName]
        if {![dict exists $loads [$net getName]]} {
            dict set loads [$net getName] [clock_net_loads $net]
        }
        dict incr loads [$net getName] -1
        lappend emptied $net
        incr moved
    }
    set removed [remove_unloaded_clock_buffers [lsort -unique $emptied]]
    puts "clock loads across a macro row: [llength $blocked], $moved moved, $removed buffers left without a load removed"
    return $moved
}
