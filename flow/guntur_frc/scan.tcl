# Guntur-FRC scan chains

# The chains are stitched here by placement, because execute_dft_plan adds no
# lockup latch where a chain changes clock, and it moves each scan_out port onto
# the last flop's output, away from the port buffer that synthesis left.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set strip_height [dbu 30.0]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

# Find the root of a clock net through buffers and clock gates
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[info exists clock_roots($name)]} {
        return $clock_roots($name)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|dlygate)} $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } else {
            set root [$inst getName]
        }
    }
    if {$root eq ""} {
        error "scan: clock net $name has no driver"
    }
    set clock_roots($name) $root
    return $root
}

# Sort the scan flops by tree
set trees [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    dict lappend trees [clock_root [[$inst findITerm CLK] getNet]] $inst
}
set flop_total 0
dict for {root flops} $trees {
    puts "scan: [llength $flops] flops behind $root"
    incr flop_total [llength $flops]
}

# Order each tree along horizontal strips, west to east and back
proc serpentine {flops strip_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set strip [expr {$y / $strip_height}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# Join the trees and cut the list into chains of equal length.
# The design has no crossing between the capture and output trees, so the constraints bound none, and the register
# tree is put between them. A chain that passed straight from one to the other would add such a crossing through its
# lockup latch, timed as a synchronous path.
set tree_order {}
foreach pattern {*core_test_mux* *cap_mux* *reg_test_mux* *vo_mux*} {
    lappend tree_order {*}[lsearch -all -inline -glob [dict keys $trees] $pattern]
}
foreach root [dict keys $trees] {
    if {$root ni $tree_order} {
        lappend tree_order $root
    }
}
set ordered {}
foreach root $tree_order {
    lappend ordered {*}[serpentine [dict get $trees $root] $strip_height]
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_total / $chain_count}]
    set last [expr {($chain + 1) * $flop_total / $chain_count - 1}]
    lappend chains [lrange $ordered $first $last]
}

# Keep three kinds of flop away from the end of a chain.
# A synchronizer's first stage would carry a crossing to scan_out. A flop that captures an SRAM's read port loads the
# macro's unwritten contents once the core reset ends, and a flop without reset (a word crossing's hold register) keeps
# its power-up value through every reset, so either would leave scan_out unknown.
proc first_stage {inst} {
    return [regexp {(^|\.)meta_} [$inst getName]]
}
proc sram_capture {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        if {[[$driver getMaster] isBlock]} {
            return 1
        }
        if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
proc no_reset {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$reset getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
proc bad_chain_end {inst} {
    return [expr {[first_stage $inst] || [sram_capture $inst] || [no_reset $inst]}]
}
set chains [lmap flops $chains {
    set index [expr {[llength $flops] - 1}]
    while {$index > 0 && [bad_chain_end [lindex $flops $index]]} {
        incr index -1
    }
    concat [lreplace $flops $index $index] [list [lindex $flops $index]]
}]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from its scan_in port to its scan_out port
set scan_enable [[$block findBTerm scan_en] getNet]
set lockups 0
set report {}
set channel [open [file join [stage_dir $stage] scan_chains.rpt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: port scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set previous ""
    set net [$scan_in getNet]
    set chain_lockups 0
    set chain_trees {}
    foreach inst $flops {
        set clock_net [[$inst findITerm CLK] getNet]
        set root [clock_root $clock_net]
        if {$root ni $chain_trees} {
            lappend chain_trees $root
        }

        # Hold the shifted bit for half a cycle where the chain passes to another tree
        if {$previous ne "" && [clock_root [[$previous findITerm CLK] getNet]] ne $root} {
            set name "scan_lockup_${chain}_$chain_lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            lassign [$previous getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set tie_net [odb::dbNet_create $block ${name}_reset_n]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $net
            puts $channel "lockup $name in chain $chain after [$previous getName]"
            incr chain_lockups
            incr lockups
        }

        [$inst findITerm SCD] connect $net
        [$inst findITerm SCE] connect $scan_enable
        set net [output_net $inst Q]
        set previous $inst
    }

    # Drive the scan_out port, through its buffer if synthesis left one
    set port_net [$scan_out getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        }
    }
    set tie_inst NULL
    if {$driver ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set old_net $port_net
        $scan_out disconnect
        $scan_out connect $net
    }

    # Remove the tie cell that held the port low
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set tie_inst [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            if {$tie_inst ne "NULL" && [string match sg13g2_tie* [[$tie_inst getMaster] getName]]} {
                odb::dbInst_destroy $tie_inst
            }
            odb::dbNet_destroy $old_net
        }
    }

    set last [lindex $flops end]
    lappend report [list $chain [llength $flops] $chain_lockups [bad_chain_end $last] $chain_trees]
    puts $channel [format "chain %d: %d flops, %d lockup latches, scan_in\[%d\] to scan_out\[%d\], trees %s" \
        $chain [llength $flops] $chain_lockups $chain $chain [join $chain_trees ", "]]
    puts $channel "  first [[lindex $flops 0] getName]"
    puts $channel "  last [$last getName]"
}

# List every chain in shift order
set chain 0
foreach flops $chains {
    foreach inst $flops {
        puts $channel "$chain [$inst getName]"
    }
    incr chain
}
close $channel

# Check lengths, ends and coverage
set lengths [lmap row $report {lindex $row 1}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set bad_ends [llength [lsearch -all -index 3 $report 1]]
set stitched [tcl::mathop::+ {*}$lengths]
foreach row $report {
    puts [format "scan: chain %d, %d flops, %d lockups, trees %s" {*}[lrange $row 0 2] [join [lindex $row 4] ", "]]
}
record_check $stage scan_chains [expr {[llength $report] == $chain_count && $spread <= 1 && $stitched == $flop_total}] \
    "$chain_count chains of $lengths flops, $stitched of $flop_total scan flops, $lockups lockup latches"
record_check $stage scan_chain_ends [expr {$bad_ends == 0}] "$bad_ends chains end on a synchronizer's first stage, an SRAM capture flop or a flop without reset"
