# Guntur-FRC placement

source $::env(DESIGN_DIR)/setup.tcl
set stage place
start_checks $stage
load_stage pdn
set block [ord::get_db_block]
package require json

# Set the routing layers.
# Most of Metal1 is left to the rails and cell pins, and part of Metal2 and Metal3 to pin access.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Count endpoints that no constraint reaches.
# Scan inputs stay unconnected until the chains are stitched, so those are counted apart.
tee -quiet -variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set channel [open [file join [stage_dir $stage] unconstrained.rpt] w]
puts $channel $unconstrained
close $channel
set unstitched 0
set unconstrained_pins {}
foreach line [split $unconstrained \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set inst NULL
    if {[regexp {^(.*)/(SCD|SCE)$} $name -> inst_name pin_name]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst ne "NULL" && [[$inst findITerm $pin_name] getNet] eq "NULL"} {
        incr unstitched
    } else {
        lappend unconstrained_pins $name
    }
}
record_check $stage unconstrained_endpoints [expr {[llength $unconstrained_pins] == 0}] \
    "[llength $unconstrained_pins] unconstrained endpoints [lrange $unconstrained_pins 0 9], $unstitched unconnected scan inputs left for stitching"

# Spread the output queues.
# Each of their cells gets an empty site on either side, and the whole design is placed to a density of 0.60, below the
# kit's 0.65, so that the queues spread over the north band and the top of the east region instead of packing one region.
set place_density 0.60
set spread_pattern {g_output_queue*}
set spread [get_cells -quiet $spread_pattern]
if {[llength $spread] > 0} {
    set_placement_padding -instances $spread -left 1 -right 1
}
puts "spread: [llength $spread] cells of $spread_pattern padded by one site on each side"

# Place globally, timing and routability driven
global_placement -density $place_density -timing_driven -routability_driven

# Pull the register domain into the west corridor, under its pins.
# The members are the flops of the register tree, the AHB-Lite slave and the clock and reset logic. Spread over the
# die, they gave the register tree 1.27 ns of skew and the read path to hrdata 2.5 ns of negative slack. The placer's
# fence could not be used, because it counts every macro of the die as fixed area inside the region and so gave the
# region a negative target density. Instead the box that global placement gave the domain is mapped onto the
# corridor, which keeps the members' order, and detailed placement then legalizes them there.
set floorplan [json::json2dict [read_file [file join [stage_dir floorplan] floorplan.json]]]
lassign [lmap value [dict get $floorplan regions west_corridor] {dbu $value}] corridor_x0 corridor_y0 corridor_x1 corridor_y1

# Use the corridor's full height, up to the core's north edge, as the west pins run that far
set corridor_y1 [[$block getCoreArea] yMax]
set register_root [[[$block findInst u_clock_reset.u_reg_test_mux.u_mux] findITerm X] getNet]
set register_cells {}
set pending [list $register_root]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        lappend register_cells $inst
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm GCLK] getNet]
        }
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^u_(registers|clock_reset)\.} [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend register_cells $inst
    }
}
set register_cells [lsort -unique $register_cells]

# Take along the logic in front of the members and of the AHB-Lite outputs, back to the nearest flop or port.
# Synthesis names that logic after the flop it feeds, not after u_registers, and left behind it would sit where the
# members were, up to 1 mm away. Nets of more than 32 pins, such as the resets, are not followed.
set members [dict create]
foreach inst $register_cells {
    dict set members [$inst getName] 1
}
set pending {}
foreach inst $register_cells {
    if {![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ne "CLK"} {
            lappend pending [$iterm getNet]
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^(hrdata|hreadyout|hresp|irq)} [$bterm getName]]} {
        lappend pending [$bterm getNet]
    }
}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if {[dict exists $members [$cell getName]] || [$master isSequential] || [$master isBlock]} continue
        if {[string match sg13g2_tie* [$master getName]]} continue
        dict set members [$cell getName] 1
        lappend register_cells $cell
        foreach input [$cell getITerms] {
            if {[$input isInputSignal]} {
                lappend pending [$input getNet]
            }
        }
    }
}
set xs [lmap inst $register_cells {lindex [$inst getLocation] 0}]
set ys [lmap inst $register_cells {lindex [$inst getLocation] 1}]
set domain_x0 [tcl::mathfunc::min {*}$xs]
set domain_y0 [tcl::mathfunc::min {*}$ys]
set domain_dx [expr {max(1, [tcl::mathfunc::max {*}$xs] - $domain_x0)}]
set domain_dy [expr {max(1, [tcl::mathfunc::max {*}$ys] - $domain_y0)}]
set margin [dbu 5.0]
foreach inst $register_cells x $xs y $ys {
    set width [[$inst getMaster] getWidth]
    set new_x [expr {$corridor_x0 + $margin + int(double($x - $domain_x0) / $domain_dx * ($corridor_x1 - $corridor_x0 - 2 * $margin - $width))}]
    set new_y [expr {$corridor_y0 + int(double($y - $domain_y0) / $domain_dy * ($corridor_y1 - $corridor_y0 - [dbu 3.78]))}]
    $inst setLocation $new_x $new_y
}
puts [format "register domain: %d cells moved from a %.0f x %.0f um box into the corridor" [llength $register_cells] \
    [micron $domain_dx] [micron $domain_dy]]

# Split the tie cells next to their loads
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Put a buffer between each port and the logic behind it, then buffer long and heavy nets and legalize
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
set failed [catch {check_placement -verbose -report_file_name [file join [stage_dir $stage] placement.rpt]} message]
record_check $stage legal_placement [expr {!$failed}] [expr {$failed ? $message : "check_placement clean"}]
check_macros $stage

save_stage $stage
write_def [file join [stage_dir $stage] $::env(DESIGN).def]

# Report area and utilization
report_to $stage area.rpt {report_design_area}

# Report timing per clock at the slow corner
estimate_parasitics -placement
set channel [open [file join [stage_dir $stage] timing.rpt] w]
puts $channel [format "%-12s %10s %12s %10s" clock wns_ns tns_ns failing]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
            -to [get_clocks $clock]] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    set line [format "%-12s %10s %12.3f %10d" $clock [expr {$worst eq "" ? "none" : [format %.3f $worst]}] $total $failing]
    puts $line
    puts $channel $line
}
close $channel
report_to $stage worst_paths.rpt {report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded}

# Report cell density per floorplan region
set floorplan_text [read_file [file join [stage_dir floorplan] floorplan.json]]
set floorplan [json::json2dict $floorplan_text]
set channel [open [file join [stage_dir $stage] density.rpt] w]
puts $channel [format "%-16s %12s %12s %8s" region free_um2 cells_um2 density]
dict for {region box} [dict get $floorplan regions] {
    lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
    set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set free [expr {$free - double($dx) * $dy}]
        }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set cells [expr {$cells + double([$box getDX]) * [$box getDY]}]
        }
    }
    set line [format "%-16s %12.0f %12.0f %7.1f%%" $region [micron [micron $free]] [micron [micron $cells]] [expr {100.0 * $cells / $free}]]
    puts $line
    puts $channel $line
}
close $channel

# Record the settings for the floorplan check
set channel [open [file join [stage_dir $stage] settings.json] w]
puts $channel "\{\"signal_layers\": \"$signal_layers\", \"clock_layers\": \"$clock_layers\", \"place_density\": $place_density,"
puts $channel "\"spread_pattern\": \"$spread_pattern\", \"floorplan\": [string trim $floorplan_text]\}"
close $channel

# Estimate congestion by a global route, keeping the placed database as it is
tee -file [file join [stage_dir $stage] global_route.rpt] -variable route_log {global_route -allow_congestion -verbose}
set overflow unknown
regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
puts "global route overflow: $overflow"
