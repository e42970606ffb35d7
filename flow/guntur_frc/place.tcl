# Guntur-FRC placement

source $::env(DESIGN_DIR)/setup.tcl
source $::env(DESIGN_DIR)/repair.tcl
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

# Put every SRAM read-capture flop beside its data pin.
# Global placement pulls these flops towards their loads, in release 1.3 up to 290 um from the pin, where staging
# bank 0's A_DOUT[57] drove 108 fF against the macro's limit of 64 fF. The read leaves only about 0.8 ns of the period,
# so the flop goes on the channel side of its pin, and the legalizer seats it.
place_read_capture_flops [read_capture_flops]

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
