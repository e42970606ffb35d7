# Surplus hold cell removal

# Remove the hold delay cells that the routed wires no longer need, on paths that miss setup.
# The clock tree stage pads hold on placement estimates with a 0.1 ns margin, and once routed some capture leaves arrive
# earlier than estimated. In release 1.6 the routed fast corner read 0.47 ns of hold slack through two delay cells on the
# scheduler's picture timer and 0.81 ns through three on m_axi_rdata[93], while those cells cost 0.7 to 0.8 ns each of
# setup at the slow corner. A cell goes when the worst hold path through it keeps the margin at both corners without
# the cell's own delay on that path. The worst setup paths go first, and a path that meets setup keeps its cells.
proc remove_surplus_hold_cells {setup_limit hold_margin} {
    set block [ord::get_db_block]

    # List the repair's delay cells on paths under the setup limit
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set setup [get_property [get_pins [$inst getName]/X] slack_max]
        if {[string is double -strict $setup] && $setup < $setup_limit} {
            lappend candidates [list $setup [$inst getName]]
        }
    }
    puts "surplus hold cells: [llength $candidates] delay cells on paths under $setup_limit ns of setup"

    # Take out each cell whose worst hold path keeps the margin without it
    set removed 0
    foreach candidate [lsort -real -index 0 $candidates] {
        set name [lindex $candidate 1]
        if {[$block findInst $name] eq "NULL"} continue
        set output [get_pins $name/X]
        set setup [get_property $output slack_max]
        if {![string is double -strict $setup] || $setup >= $setup_limit} continue
        set keep 0
        foreach corner {fast slow} {
            set paths [find_timing_paths -through $output -path_delay min -corner $corner]
            if {[llength $paths] == 0} {
                set keep 1
                break
            }
            set path [lindex $paths 0]
            set input_arrival ""
            set output_arrival ""
            foreach point [get_property $path points] {
                set pin_name [get_full_name [get_property $point pin]]
                if {$pin_name eq "$name/A"} {
                    set input_arrival [get_property $point arrival]
                } elseif {$pin_name eq "$name/X"} {
                    set output_arrival [get_property $point arrival]
                }
            }
            if {$input_arrival eq "" || $output_arrival eq ""} {
                error "surplus hold cells: no arrival at $name on its own worst hold path at $corner"
            }
            set slack [get_property $path slack]
            if {$slack - ($output_arrival - $input_arrival) < $hold_margin} {
                set keep 1
                break
            }
        }
        if {$keep} continue

        # Hand the cell's loads to its input net.
        # remove_buffers refuses the kit's delay cells (RSZ-0097), so the netlist is edited on the database, which the
        # timer and the parasitics estimate follow.
        set inst [$block findInst $name]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm X] getNet]
        if {[llength [$output_net getBTerms]]} continue
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
    }
    puts "surplus hold cells: $removed removed"
    return $removed
}

# Plan the removal of surplus hold cells on the routed round's extraction, then edit the database alone.
# The ECO stage's first round removes surplus cells on placement estimates for the nets that it changes, and stops at
# paths that meet setup there; in its run of 0ac0040 the input path from m_axi_rdata[88] into r_beat_data[88] kept two
# sg13g2_dlygate4sd3_1 with 0.76 ns of hold slack at the fast corner on those estimates, and missed setup by 0.147 ns
# once routed. A second round cannot time an edited net (EST-0104), so every figure is read before the first edit: a
# cell on a path that misses setup by more than `setup_limit` goes while the worst hold path through it, at both corners,
# keeps `hold_margin` after the delays of the cells already chosen on paths to the same endpoint, and while the setup
# endpoint of its worst path still misses after the cells chosen for it. Returns the names of the removed cells.
proc remove_surplus_hold_cells_routed {setup_limit hold_margin} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set setup [get_property [get_pins [$inst getName]/X] slack_max]
        if {[string is double -strict $setup] && $setup < $setup_limit} {
            lappend candidates [list $setup [$inst getName]]
        }
    }
    set hold_budget [dict create]
    set setup_need [dict create]
    set chosen {}
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate setup name
        set output [get_pins $name/X]
        set setup_path [lindex [find_timing_paths -through $output -path_delay max -corner slow] 0]
        if {$setup_path eq ""} continue
        set setup_end [get_full_name [get_property $setup_path endpoint]]
        if {![dict exists $setup_need $setup_end]} {
            dict set setup_need $setup_end [expr {0.1 - [get_property $setup_path slack]}]
        }
        if {[dict get $setup_need $setup_end] <= 0.0} continue
        set keep 0
        set delays [dict create]
        foreach corner {fast slow} {
            set path [lindex [find_timing_paths -through $output -path_delay min -corner $corner] 0]
            if {$path eq ""} {
                set keep 1
                break
            }
            set input_arrival ""
            set output_arrival ""
            foreach point [get_property $path points] {
                set pin_name [get_full_name [get_property $point pin]]
                if {$pin_name eq "$name/A"} {
                    set input_arrival [get_property $point arrival]
                } elseif {$pin_name eq "$name/X"} {
                    set output_arrival [get_property $point arrival]
                }
            }
            if {$input_arrival eq "" || $output_arrival eq ""} {
                error "surplus hold cells: no arrival at $name on its own worst hold path at $corner"
            }
            set key "[get_full_name [get_property $path endpoint]] $corner"
            if {![dict exists $hold_budget $key]} {
                dict set hold_budget $key [get_property $path slack]
            }
            set delay [expr {$output_arrival - $input_arrival}]
            if {[dict get $hold_budget $key] - $delay < $hold_margin} {
                set keep 1
                break
            }
            dict set delays $key $delay
        }
        if {$keep} continue
        dict for {key delay} $delays {
            dict set hold_budget $key [expr {[dict get $hold_budget $key] - $delay}]
        }
        set slow_delay [expr {[get_property $output arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        dict set setup_need $setup_end [expr {[dict get $setup_need $setup_end] - $slow_delay}]
        lappend chosen $name
    }

    # Hand each chosen cell's loads to its input net
    foreach name $chosen {
        set inst [$block findInst $name]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm X] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        puts "surplus hold cells: $name removed"
    }
    puts "surplus hold cells on the routed round: [llength $candidates] delay cells on paths under $setup_limit ns of setup, [llength $chosen] removed"
    return $chosen
}
