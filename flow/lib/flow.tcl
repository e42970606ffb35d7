# Flow procedures

proc stage_dir {stage} {
    return [file join $::env(BUILD_DIR) $stage]
}

# Read Liberty for every corner
proc read_libraries {} {
    define_corners {*}[dict keys $::corner_libs]
    dict for {corner libs} $::corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs {
        read_lef $lef
    }
    read_libraries
}

# Read the SDC so that a query matching nothing stops the run.
# OpenSTA only warns when a get_* finds nothing, and an empty -filter result passes silently, so both are made errors here.
proc read_constraints {path} {
    set queries {get_ports get_pins get_nets get_cells get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_loose_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "SDC: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    rename ::sta::sta_warn ::sta::flow_loose_sta_warn
    proc ::sta::sta_warn {id msg} {
        error "SDC: STA-[format %04d $id] $msg"
    }

    set failed [catch {read_sdc $path} message]

    rename ::sta::sta_warn {}
    rename ::sta::flow_loose_sta_warn ::sta::sta_warn
    foreach query $queries {
        rename ::$query {}
        rename ::flow_loose_$query ::$query
    }
    if {$failed} {
        error "reading $path failed: $message"
    }
    puts "SDC read strictly: $path"
}

# Treat clocks as ideal until the tree is built, because an unbuffered clock net with thousands of sinks gives no useful latency.
proc use_ideal_clocks {} {
    unset_propagated_clock [all_clocks]
}

# Read a stage database with its libraries, layer RC and constraints
proc load_stage {stage} {
    read_libraries
    read_db [file join [stage_dir $stage] $::env(DESIGN).odb]
    source $::rc_script
    read_constraints $::sdc_file
    use_ideal_clocks
}

# Read an extracted SPEF at each corner with its capacitance scaled as the sign-off scales it.
# The timer takes extracted wires only from a SPEF, and the flow's extraction is nominal, so a copy with the corner's
# capacitance unit is written beside it for each corner in capacitance_scale.
proc read_corner_spefs {spef} {
    set text [read_file $spef]
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT SCALE PF\n" template]} {
        error "$spef has no capacitance unit of 1 PF to scale"
    }
    dict for {corner scale} $::capacitance_scale {
        set path "[file rootname $spef]_$corner.spef"
        set channel [open $path w]
        puts -nonewline $channel [string map [list "*C_UNIT SCALE PF" "*C_UNIT $scale PF"] $template]
        close $channel
        read_spef -corner $corner $path
        puts "read $path with the capacitance scaled by $scale"
    }
}

proc save_stage {stage} {
    write_db [file join [stage_dir $stage] $::env(DESIGN).odb]
}

# Record one check in the stage's checks.rpt
proc record_check {stage name passed figure} {
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    set line "$verdict $stage $name: $figure"
    puts $line
    set channel [open [file join [stage_dir $stage] checks.rpt] a]
    puts $channel $line
    close $channel
}

proc start_checks {stage} {
    close [open [file join [stage_dir $stage] checks.rpt] w]
}

# Write a command's report to a file in the stage folder and to the log
proc report_to {stage name command} {
    set path [file join [stage_dir $stage] $name]
    tee -file $path [list uplevel #0 $command]
}

# Every macro lies inside the core, on the manufacturing grid, and overlaps no other
proc check_macros {stage} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    foreach fault $faults {
        puts "macro fault: $fault"
    }
    set figure "[llength $macros] macros, [llength $faults] faults"
    if {[llength $macros] == 0} {
        set figure "no macro found"
    }
    record_check $stage legal_macros [expr {[llength $faults] == 0 && [llength $macros] > 0}] $figure
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc micron {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
