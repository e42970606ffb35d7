# Guntur-FRC hand-off views

set design $::env(DESIGN)
set out $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
file mkdir $out $work
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($units)))}]

proc micron {value} {
    return [format %.*f $::digits [expr {double($value) / $::units}]]
}

# Write the netlists without fill cells, with and without supply pins
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fillers [file join $out $design.v]
write_verilog -include_pwr_gnd -remove_cells $fillers [file join $out ${design}_supply.v]
puts "views: netlists written"

# Sort the placed signal pins by edge
set die [$block getDieArea]
set north {}
set west {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} {
        lappend north [list [$box xMin] [$bterm getName]]
    } elseif {[$box xMin] == [$die xMin]} {
        lappend west [list [$box yMax] [$bterm getName]]
    } else {
        error "[$bterm getName] is placed on neither the north nor the west edge"
    }
}

# Write the pin order as the floorplan reads it
set channel [open [file join $out $design.pins] w]
puts $channel "# Guntur-FRC pin order\n\n# North edge, west to east\n"
foreach pin [lsort -integer -index 0 $north] {
    puts $channel "north [lindex $pin 1]"
}
puts $channel "\n# West edge, north to south\n"
foreach pin [lsort -integer -decreasing -index 0 $west] {
    puts $channel "west [lindex $pin 1]"
}
close $channel
puts "views: pin order written, [llength $north] north and [llength $west] west"

# Cover a box with rectangles that leave out the holes, merged where slabs line up
proc cover {outline holes} {
    lassign $outline left bottom right top
    set clipped {}
    set edges [list $bottom $top]
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        set x0 [expr {max($x0, $left)}]
        set y0 [expr {max($y0, $bottom)}]
        set x1 [expr {min($x1, $right)}]
        set y1 [expr {min($y1, $top)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend edges $y0 $y1
    }
    set edges [lsort -integer -unique $edges]
    set open [dict create]
    set rects {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set spans {}
        foreach hole $clipped {
            if {[lindex $hole 1] <= $low && [lindex $hole 3] >= $high} {
                lappend spans [list [lindex $hole 0] [lindex $hole 2]]
            }
        }
        set gaps {}
        set x $left
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1
            if {$x0 > $x} {
                lappend gaps [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $right} {
            lappend gaps [list $x $right]
        }
        set next [dict create]
        foreach gap $gaps {
            if {[dict exists $open $gap]} {
                dict set next $gap [dict get $open $gap]
                dict unset open $gap
            } else {
                dict set next $gap $low
            }
        }
        dict for {gap start} $open {
            lappend rects [list [lindex $gap 0] $start [lindex $gap 1] $low]
        }
        set open $next
    }
    dict for {gap start} $open {
        lappend rects [list [lindex $gap 0] $start [lindex $gap 1] $top]
    }
    return $rects
}

# Write the abstract: every pin on its own layer, and each layer the block uses obstructed over the whole outline.
# The obstruction leaves the layer's spacing clear round each pin, so that the top can reach the pin without
# meeting an obstruction of the block.
set obstructed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set holes [dict create]
foreach layer $obstructed {
    dict set holes $layer {}
}
set channel [open [file join $out $design.lef] w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $channel "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
puts $channel "MACRO $design"
puts $channel "  CLASS BLOCK ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  FOREIGN $design 0 0 ;"
puts $channel "  SIZE [micron [$die dx]] BY [micron [$die dy]] ;"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set use [string map {RESET SIGNAL TIEOFF SIGNAL SCAN SIGNAL} [$bterm getSigType]]
    puts $channel "  PIN $name"
    puts $channel "    DIRECTION [$bterm getIoType] ;"
    puts $channel "    USE $use ;"
    foreach bpin [$bterm getBPins] {
        puts $channel "    PORT"
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            puts $channel "      LAYER $layer ;"
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            puts $channel "        RECT [join [lmap value $corners {micron $value}]] ;"
            if {[dict exists $holes $layer]} {
                set space [[$box getTechLayer] getSpacing]
                dict lappend holes $layer [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                    [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
            }
        }
        puts $channel "    END"
    }
    puts $channel "  END $name"
}
puts $channel "  OBS"
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach layer $obstructed {
    set rects [cover $outline [dict get $holes $layer]]
    puts $channel "    LAYER $layer ;"
    foreach rect $rects {
        puts $channel "      RECT [join [lmap value $rect {micron $value}]] ;"
    }
    puts "views: $layer obstructed by [llength $rects] rectangles round [llength [dict get $holes $layer]] pin shapes"
}
puts $channel "  END"
puts $channel "END $design\n\nEND LIBRARY"
close $channel

# Write the constraints for the top, each mode file unchanged below a header
set marker "# The mode file follows unchanged."
foreach mode $::env(VIEW_MODES) {
    set source [file join $::env(CONSTRAINTS_DIR) ${design}_$mode.sdc]
    set channel [open $source]
    set body [read $channel]
    close $channel
    set channel [open [file join $out ${design}_$mode.sdc] w]
    puts $channel "# Guntur-FRC constraints for the chip top, mode $mode"
    puts $channel "#"
    puts $channel "# These are the block's own constraints for this mode, as its sign-off reads them on the routed"
    puts $channel "# database. Port names are the block's, and the case analysis names pins inside it, so read the"
    puts $channel "# file in the block's scope, with the block's netlist and parasitics loaded."
    puts $channel "#"
    puts $channel "# Every port budget is measured from the mean clock arrival at the block's registers. The"
    puts $channel "# procedure at_mean_arrival that finds it comes from the sign-off's sdc.tcl, sourced below from"
    puts $channel "# /opt/signoff, and it must be present wherever the file is read."
    puts $channel "#"
    puts $channel "# The driving cell and the load on every port stand in for the chip. Replace them with the"
    puts $channel "# top's own drivers and wires. The Liberty models of this folder were written without them,"
    puts $channel "# and hold neither the derates nor the clock uncertainty of this file, so the top must apply"
    puts $channel "# its own."
    puts $channel "#"
    puts $channel $marker
    puts $channel ""
    puts -nonewline $channel $body
    close $channel

    # Drop the driving cell and the output load for the timing model. write_timing_model counts the clock pin's
    # driver into every arc, and it tables each output from the internal load while its delays already hold the
    # set load, so the top would count that load twice.
    set lines [lsearch -all -inline -not -regexp [split $body \n] {^\s*(set_driving_cell|set_load)\s}]
    if {[lsearch -regexp $lines {set_driving_cell|set_load}] >= 0} {
        error "$source sets a driving cell or a load in a form that the model copy cannot drop"
    }
    set channel [open [file join $work ${design}_$mode.sdc] w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}
puts "views: constraints written for $::env(VIEW_MODES)"

# Extract parasitics at each corner. The kit's rules file holds one nominal process corner, so the corners are
# made as the sign-off makes them, by scaling every ground and coupling capacitance of the one extraction (1.12 slow,
# 0.88 fast, the spread of the kit's other rule sets) with the resistance unchanged.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
foreach {corner scale} $::env(VIEW_CAPACITANCE_SCALE) {
    # Scale the extraction, whose factors apply to the extracted values rather than to the last scaling
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef [file join $out ${design}_$corner.spef]
    puts "views: $corner parasitics written with the capacitance scaled by $scale"
}
