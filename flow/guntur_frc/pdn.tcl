# Guntur-FRC power grid

source $::env(DESIGN_DIR)/setup.tcl
set stage pdn
start_checks $stage
read_db [file join [stage_dir floorplan] $::env(DESIGN).odb]
set block [ord::get_db_block]

# Connect cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails under TopMetal1 straps, block pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 18.9 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAM supply pins with Metal5 straps.
# The pins run upright on Metal4, and VDD reaches only the lowest 39 um of a bank, so the straps repeat every 20 um.
# The SRAM grid has no TopMetal1 of its own, so that the core straps run on over the banks and meet the Metal5 straps.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -grid_over_boundary -halo {10 10 10 10}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that each supply net reaches its pins
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -error_file [file join [stage_dir $stage] $net.unconnected.rpt]} message]
    record_check $stage grid_$net [expr {!$failed}] [expr {$failed ? $message : "connected"}]
}

# Check that a Metal4 to Metal5 via lands on every SRAM supply pin
proc pin_rectangles {inst mterm} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "Metal4"} continue
            set x0 [$shape xMin]
            set x1 [$shape xMax]
            set y0 [$shape yMin]
            set y1 [$shape yMax]
            switch $orientation {
                R0 { }
                MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
                MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
                R180 {
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                }
                default { error "[$inst getName]: orientation $orientation is not handled" }
            }
            lappend found [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
        }
    }
    return $found
}

proc metal4_vias {net} {
    set found {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $found
}

set vias [dict create VDD [metal4_vias [$block findNet VDD]] VSS [metal4_vias [$block findNet VSS]]]
set total 0
set missed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend missed "[$inst getName]/[[$iterm getMTerm] getName] has no net"
            continue
        }
        set net_vias [dict get $vias [[$iterm getNet] getName]]
        foreach pin [pin_rectangles $inst [$iterm getMTerm]] {
            incr total
            lassign $pin x0 y0 x1 y1
            set landed 0
            foreach via $net_vias {
                lassign $via vx0 vy0 vx1 vy1
                if {$vx0 < $x1 && $x0 < $vx1 && $vy0 < $y1 && $y0 < $vy1} {
                    set landed 1
                    break
                }
            }
            if {!$landed} {
                lappend missed "[$inst getName]/[[$iterm getMTerm] getName] at [micron $x0] [micron $y0]"
            }
        }
    }
}
foreach miss [lrange $missed 0 19] {
    puts "supply pin not reached: $miss"
}
record_check $stage sram_supply_pins [expr {$total > 0 && [llength $missed] == 0}] \
    "[expr {$total - [llength $missed]}] of $total SRAM supply pin shapes reached by a Metal4 to Metal5 via"

save_stage $stage
