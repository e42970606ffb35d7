# Guntur-FRC floorplan

source $::env(DESIGN_DIR)/setup.tcl
set stage floorplan
start_checks $stage

# Read the netlist
read_views
read_verilog [file join [stage_dir synth] synth.v]
link_design $::env(DESIGN)
source $rc_script
read_constraints $sdc_file
set block [ord::get_db_block]

# Find the macros by master, whose names carry escaped brackets
set staging_master RM_IHPSG13_1P_256x64_c2_bm_bist
set queue_master RM_IHPSG13_2P_256x32_c2_bm_bist
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
            lappend found [list $index $inst]
        }
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
set staging_macros [macros_of $staging_master {g_bank\\?\[(\d+)\\?\]\.u_ram\.u_macro$}]
set queue_macros [macros_of $queue_master {g_capture\\?\[(\d+)\\?\]\.u_queue\.u_ram\.u_macro$}]
if {[llength $staging_macros] != 4 || [llength $queue_macros] != 4} {
    error "expected four staging banks and four capture queues, found [llength $staging_macros] and [llength $queue_macros]"
}

# Find the glitch-free mux flops, which stay plain flops
set mux_prefixes {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.u_and0$} [$inst getName] -> prefix] && [$block findInst $prefix.u_or] ne "NULL"} {
        lappend mux_prefixes $prefix
    }
}
set mux_flops {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach prefix $mux_prefixes {
        if {[string first $prefix. [$inst getName]] == 0} {
            lappend mux_flops $inst
            break
        }
    }
}
puts "glitch-free muxes: [join $mux_prefixes {, }] with [llength $mux_flops] flops kept out of scan"

# Sum cell, scan and macro area
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && $inst ni $mux_flops} {
        set scan_name [regsub {^sg13g2_d} [$master getName] sg13g2_sd]
        set scan_master [$db findMaster $scan_name]
        if {$scan_name ne [$master getName] && $scan_master ne "NULL"} {
            incr flop_count
            set scan_area [expr {[micron [$scan_master getWidth]] * [micron [$scan_master getHeight]]}]
            set scan_growth [expr {$scan_growth + $scan_area - $area}]
        }
    }
}

# Estimate the cells that placement adds: one tie cell per constant load, and a buffer per seven loads beyond the
# kit's fanout limit of 8 (repair mostly uses sg13g2_buf_4)
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set tie_loads 0
set tie_cells 0
set buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads [llength [$net getBTerms]]
    set clock 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        } else {
            incr loads
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                set clock 1
            }
        }
    }
    if {[string match sg13g2_tie* $driver]} {
        incr tie_cells
        incr tie_loads $loads
    } elseif {!$clock && $loads > 8} {
        incr buffers [expr {int(ceil(($loads - 1) / 7.0))}]
    }
}
set tie_growth [expr {($tie_loads - $tie_cells) * [master_area sg13g2_tiehi]}]
set buffer_growth [expr {$buffers * [master_area sg13g2_buf_4]}]
set placed_area [expr {$cell_area + $scan_growth + $tie_growth + $buffer_growth + $macro_area}]

# Derive the outline: 2:1, long edge north, 52% utilization over the core
set utilization 0.52
set site_width 0.48
set row_height 3.78
set margin_x 7.68
set margin_y 7.56
set core_area [expr {$placed_area / $utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / 2.0) / $row_height)}]
set core_width [expr {$site_width * round(2.0 * $core_height / $site_width)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.0f um2 + scan %.0f um2 (%d flops) + ties %.0f um2 (%d loads) + buffers %.0f um2 (%d)" \
    $cell_area $scan_growth $flop_count $tie_growth $tie_loads $buffer_growth $buffers]
puts [format "outline: + macros %.0f um2 = %.0f um2 placed" $macro_area $placed_area]
puts [format "outline: / %.2f = %.0f um2, core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um" \
    $utilization $core_area $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]

# Keep the outline derived at the RTL freeze (runs/place-3.rst), which the specification's limits hold.
# The netlist has grown since by the mends of later faults, so its utilization rises a little above 52%.
set core_width 3061.92
set core_height 1530.90
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: kept at the frozen core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% placed" \
    $core_width $core_height $die_width $die_height [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Lay tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Read the pin order
set north_pins {}
set west_pins {}
set channel [open $::env(PIN_ORDER)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line side name
    lappend ${side}_pins $name
}
close $channel
puts "pin order: [llength $north_pins] north, [llength $west_pins] west"

# Place north pins west to east on Metal4, centred, at a whole number of tracks
set north_layer Metal4
set north_pitch [expr {0.48 * floor($core_width / [llength $north_pins] / 0.48)}]
set north_start [expr {0.48 * round(($die_width - $north_pitch * ([llength $north_pins] - 1)) / 2.0 / 0.48)}]
set index 0
foreach name $north_pins {
    place_pin -pin_name $name -layer $north_layer -pin_size {0.2 0.8} -force_to_die_boundary \
        -location [list [expr {$north_start + $index * $north_pitch}] $die_height]
    incr index
}
puts [format "north pins: %.2f um pitch from x = %.2f um" $north_pitch $north_start]

# Place west pins north to south on Metal3, clocks first
set west_layer Metal3
set west_pitch [expr {0.42 * floor($core_height / [llength $west_pins] / 0.42)}]
set west_start [expr {$die_height - 0.42 * round(($die_height - $west_pitch * ([llength $west_pins] - 1)) / 2.0 / 0.42)}]
set index 0
foreach name $west_pins {
    place_pin -pin_name $name -layer $west_layer -pin_size {0.8 0.2} -force_to_die_boundary \
        -location [list 0 [expr {$west_start - $index * $west_pitch}]]
    incr index
}
puts [format "west pins: %.2f um pitch from y = %.2f um down" $west_pitch $west_start]

# Every port must have a place in the order
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $north_pins && [$bterm getName] ni $west_pins} {
        lappend unplaced [$bterm getName]
    }
}
record_check $stage pins_in_order [expr {[llength $unplaced] == 0}] \
    "[llength $north_pins] north, [llength $west_pins] west, [llength $unplaced] ports without a place [lrange $unplaced 0 9]"

# Plan the macro rows below the north band
set band_depth 300.0
set corridor_width 120.0
set halo 10.0
set back_gap [expr {2 * $halo}]

# Leave a channel between the two macros of each row for north-south wires.
# The SRAMs block Metal1 to Metal4 and Metal5 runs east to west, so a vertical wire can cross a row only between
# macros. With the macros 20 um apart, the first routed run sent such nets round the east end of the rows, 2.5 mm out
# of their way. An 80 um gap in the staging row carried about 230 nets, its whole capacity on Metal2 and Metal4, and
# 53 clock nets still went round the row's east end.
set crossing_gap 160.0
set core_box [$block getCoreArea]
set core_x [micron [$core_box xMin]]
set core_y [micron [$core_box yMin]]
set core_top [micron [$core_box yMax]]
set core_right [micron [$core_box xMax]]
set staging_width [micron [[$db findMaster $staging_master] getWidth]]
set staging_height [micron [[$db findMaster $staging_master] getHeight]]
set queue_width [micron [[$db findMaster $queue_master] getWidth]]
set queue_height [micron [[$db findMaster $queue_master] getHeight]]

proc row_floor {y} {
    return [expr {$::core_y + $::row_height * floor(($y - $::core_y) / $::row_height + 1e-9)}]
}
proc row_ceil {y} {
    return [expr {$::core_y + $::row_height * ceil(($y - $::core_y) / $::row_height - 1e-9)}]
}
proc site_ceil {x} {
    return [expr {$::core_x + $::site_width * ceil(($x - $::core_x) / $::site_width - 1e-9)}]
}

# Split the height left below the band between the staging and queue channels
set staging_upper_y [row_floor [expr {$core_top - $band_depth - $staging_height}]]
set free_height [expr {$staging_upper_y - $core_y - 2 * $queue_height - $staging_height - $back_gap}]
set queue_upper_y [row_ceil [expr {$core_y + $queue_height + $free_height / 2.0}]]
set staging_lower_y [row_ceil [expr {$queue_upper_y + $queue_height + $back_gap}]]
set staging_channel [expr {$staging_upper_y - $staging_lower_y - $staging_height}]
set queue_channel [expr {$queue_upper_y - $core_y - $queue_height}]
if {$staging_channel < 2 * $halo || $queue_channel < 2 * $halo} {
    error [format "the core is too low for the macro rows: channels %.1f and %.1f um" $staging_channel $queue_channel]
}
puts [format "macro rows: staging channel %.2f um, queue channel %.2f um, band %.2f um" \
    $staging_channel $queue_channel [expr {$core_top - $staging_upper_y - $staging_height}]]

# Place each row west to east; R0 faces the pins south and MX faces them north
set column_x [site_ceil [expr {$core_x + $corridor_width}]]
set placements [list \
    [lrange $staging_macros 0 1] $staging_upper_y R0 $staging_width \
    [lrange $staging_macros 2 3] $staging_lower_y MX $staging_width \
    [lrange $queue_macros 0 1] $queue_upper_y R0 $queue_width \
    [lrange $queue_macros 2 3] $core_y MX $queue_width]
set intended {}
foreach {row y orientation width} $placements {
    set x $column_x
    foreach inst $row {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        lappend intended [$inst getName] $orientation
        set x [site_ceil [expr {$x + $width + 2 * $halo + $crossing_gap}]]
    }
}
set staging_end [expr {$column_x + 2 * $staging_width + 2 * $halo + $crossing_gap}]
set queue_end [expr {$column_x + 2 * $queue_width + 2 * $halo + $crossing_gap}]

# Keep cells out of a halo round every macro
foreach inst [concat $staging_macros $queue_macros] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - [dbu $halo], [dbu $core_x])}] [expr {max([$box yMin] - [dbu $halo], [dbu $core_y])}] \
        [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
}

# Keep cells out of the crossing gap between the two macros of each row.
# Release 1.2 placed about 1,000 cells there (raster, configuration and capture front-end flops, tie cells), and the
# wires that had to leave the gap for a channel went round the east end of the row: clock leaf nets of 2.7 mm with
# 0.8 ns of wire delay at the fast corner, and tie nets of 2.5 mm at an SRAM's BIST pins.
foreach {row y orientation width} $placements {
    set west [[lindex $row 0] getBBox]
    set east [[lindex $row 1] getBBox]
    odb::dbBlockage_create $block [expr {[$west xMax] + [dbu $halo]}] [$west yMin] \
        [expr {[$east xMin] - [dbu $halo]}] [$west yMax]
}
cut_rows -halo_width_x $halo -halo_width_y $halo
check_macros $stage

# Replace flops by scan flops, except in the glitch-free muxes
foreach inst $mux_flops {
    $inst setDoNotTouch 1
}
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
foreach inst $mux_flops {
    $inst setDoNotTouch 0
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    } elseif {[[$inst getMaster] isSequential] && [string match sg13g2_df* $name] && $inst ni $mux_flops} {
        lappend plain_flops [$inst getName]
    }
}
record_check $stage scan_flops [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
    "$scan_flops scan flops, [llength $mux_flops] mux flops kept plain, [llength $plain_flops] other plain flops [lrange $plain_flops 0 4]"

# Record the floorplan for the checks after placement
set regions [list \
    north_band [list $core_x [expr {$core_top - $band_depth}] $core_right $core_top] \
    west_corridor [list $core_x $core_y $column_x [expr {$core_top - $band_depth}]] \
    staging_channel [list $column_x [expr {$staging_lower_y + $staging_height}] $staging_end $staging_upper_y] \
    queue_channel [list $column_x $core_y $staging_end $staging_lower_y] \
    east_region [list $staging_end $core_y $core_right [expr {$core_top - $band_depth}]]]
set channel [open [file join [stage_dir $stage] floorplan.json] w]
puts $channel "\{"
puts $channel "  \"utilization_target\": $utilization,"
puts $channel "  \"core\": \[$core_x, $core_y, $core_right, $core_top\],"
puts $channel "  \"halo_um\": $halo,"
puts $channel "  \"mux_flops\": [llength $mux_flops],"
puts $channel "  \"orientation\": \{[join [lmap {name orientation} $intended {format {"%s": "%s"} [string map {\\ \\\\} $name] $orientation}] {, }]\},"
puts $channel "  \"regions\": \{[join [lmap {name box} $regions {format {"%s": [%s]} $name [join $box {, }]}] {, }]\},"
puts $channel "  \"pin_layers\": \{\"north\": \"$north_layer\", \"west\": \"$west_layer\"\}"
puts $channel "\}"
close $channel

save_stage $stage
