# Guntur-FRC routed repair

source $::env(DESIGN_DIR)/setup.tcl
source $::env(DESIGN_DIR)/repair.tcl
source $::env(DESIGN_DIR)/unloaded.tcl
source $::env(DESIGN_DIR)/surplus_hold.tcl
source $::env(DESIGN_DIR)/weak_drivers.tcl
source $::env(DESIGN_DIR)/clock_detours.tcl
source $::env(DESIGN_DIR)/macro_diodes.tcl
set stage eco
start_checks $stage
load_stage route
set ::clock_tree_built 1
set block [ord::get_db_block]
set ::started [clock seconds]
# Repair in one round, and in a second pad the hold misses that it leaves and buffer the weak drivers of its setup misses.
# A second repair round, on the first round's new extraction, stopped at once with EST-0104 (inconsistent parasitics
# state), so what the first round's Steiner-planned nets put back stays for the next run to measure, but for hold.
set max_rounds 2

proc progress {step} {
    puts [format "eco: %s at %.1f min" $step [expr {([clock seconds] - $::started) / 60.0}]]
}

# Stop the clocks at the enables of the glitch-free muxes, as in the clock tree stage
set_disable_timing -from B -to X [get_cells {*.u_and0 *.u_and1}]

# Route on the routing stage's layers and adjustments
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Read an extraction at both corners, then the constraints again so that the port delays follow the extracted clock
# arrival
proc read_extraction {spef} {
    read_corner_spefs $spef
    read_constraints $::sdc_file
    set_disable_timing -from B -to X [get_cells {*.u_and0 *.u_and1}]
}

# Count the drivers over the kit's fanout limit of 8.
# The sign-off leaves antenna diodes out of the fanout, so the loads are counted on the database.
proc fanout_misses {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driven 0
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driven 1
            } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                incr loads
            }
        }
        if {$driven && $loads > 8} {
            lappend nets $net
        }
    }
    return $nets
}

# Split the nets over the fanout limit between their buffer and a copy of it.
# repair_design leaves clock nets alone, and the merged constraints set no fanout limit, so it leaves signal nets
# too: in release 1.6 the placement buffer place30732 drove 10 loads. The copy is placed on the buffer and takes
# the eastern half of the loads, so both halves keep about the same delay.
set splits 0
proc split_fanout_misses {} {
    set block [ord::get_db_block]
    set split 0
    foreach net [fanout_misses] {
        set driver NULL
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
            }
        }
        if {$driver eq "NULL"} {
            puts "eco: [$net getName] is driven by a port, left as it is"
            continue
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            puts "eco: [$net getName] is driven by [$inst getName], not a buffer, left as it is"
            continue
        }
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_[incr ::splits]"]
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        set half [odb::dbNet_create $block "[$net getName]_split_$::splits"]
        $half setSigType [$net getSigType]
        [$copy findITerm X] connect $half
        set sinks [lsort -integer -index 0 $sinks]
        foreach sink [lrange $sinks [expr {[llength $sinks] / 2}] end] {
            set iterm [lindex $sink 1]
            $iterm disconnect
            $iterm connect $half
        }
        incr split
    }
    puts "eco: $split nets over the fanout limit split"
    return $split
}

# Choose the cells of a hold pad for a miss of `miss` ns at an endpoint with `setup` ns of setup slack.
# One sg13g2_dlygate4sd1_1 adds only 0.08 to 0.15 ns at the fast corner, and in the ECO run of 0ac0040 it left misses of
# 0.22 to 0.24 ns at the hrdata flops' scan inputs at -0.113 ns. A chain is built to the miss and a margin of 0.05 ns on
# the kit's light-load delays at the fast corner (sg13g2_dlygate4sd3_1 0.26 ns, sg13g2_dlygate4sd1_1 0.10 ns,
# sg13g2_buf_2 0.06 ns), taking the largest cell whose delay at the slow corner (0.62, 0.25, 0.15 ns) still leaves
# 0.3 ns of setup. One sg13g2_buf_2 goes in where none fits, as before.
proc hold_pad_cells {miss setup} {
    set cells {}
    set need [expr {$miss + 0.05}]
    set spare [expr {$setup - 0.3}]
    while {$need > 0.0 && [llength $cells] < 4} {
        set chosen ""
        foreach {cell fast slow} {sg13g2_dlygate4sd3_1 0.26 0.62 sg13g2_dlygate4sd1_1 0.10 0.25 sg13g2_buf_2 0.06 0.15} {
            if {$slow <= $spare && ($fast <= $need + 0.05 || $cell eq "sg13g2_buf_2")} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} break
        lappend cells $chosen
        set need [expr {$need - $fast}]
        set spare [expr {$spare - $slow}]
    }
    if {![llength $cells]} {
        set cells sg13g2_buf_2
    }
    return $cells
}

# List the pins over a slew or capacitance limit at one corner
proc limit_misses {check corner} {
    tee -quiet -variable text [list report_check_types $check -violators -no_line_splits -scenes $corner]
    return [lmap {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {set name}]
}

# Give the worst slack, total negative slack and failing endpoints at one corner.
# An endpoint that two clocks capture counts once, at its worst slack.
proc slack_figures {delay corner} {
    set worst [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
    set figure [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
    set ends [dict create]
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
            dict set ends $end $slack
        }
    }
    set total 0.0
    dict for {end slack} $ends {
        set total [expr {$total + $slack}]
    }
    return [list $figure [format %.3f $total] [dict size $ends]]
}

# Gather the misses on the extracted wires
proc misses {} {
    set figures [dict create]
    foreach corner {slow fast} {
        dict set figures "slew pins, $corner" [llength [limit_misses -max_slew $corner]]
        dict set figures "capacitance pins, $corner" [llength [limit_misses -max_capacitance $corner]]
    }
    dict set figures "fanout drivers" [llength [fanout_misses]]
    foreach {delay corner} {max slow min slow min fast} {
        set name [expr {$delay eq "max" ? "setup" : "hold"}]
        lassign [slack_figures $delay $corner] worst total count
        dict set figures "$name worst ns, $corner" $worst
        dict set figures "$name total ns, $corner" $total
        dict set figures "$name endpoints, $corner" $count
    }
    dict for {name value} $figures {
        puts [format "  %-28s %s" $name $value]
    }
    return $figures
}

# Extract a saved database in a session of its own.
# extract_parasitics rewrites the block's wires into its own segments, and a detailed route on those wires stops with
# DRT-1010, so this session keeps its wires as routed.
proc extract_saved {odb spef} {
    set script [file rootname $spef]_extract.tcl
    set channel [open $script w]
    puts $channel [list read_db $odb]
    puts $channel [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules]
    puts $channel [list write_spef $spef]
    close $channel
    exec openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit $script >@ stdout 2>@ stderr
    file delete $script
}

# Note each cell's master and place, and each net's pins
proc cell_signature {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc cell_signatures {} {
    set signatures [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set signatures [$inst getName] [cell_signature $inst]
    }
    return $signatures
}

proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        dict set signatures [$net getName] [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
    }
    return $signatures
}

# Legalize only the cells that are new or differ from their noted master and place
proc legalize_changed {before} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
                [dict get $before $name] eq [cell_signature $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Measure the routed database on the routing stage's extraction
read_extraction [file join [stage_dir route] $::env(DESIGN).spef]
puts "misses before repair:"
set before [misses]
progress "routed database measured"


# Repair, legalize and route again until the extracted wires meet the limits and hold
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set drc_file [file join [stage_dir $stage] route_drc.rpt]
set spef [file join [stage_dir $stage] $::env(DESIGN).spef]
set after $before
for {set round 1} {$round <= $max_rounds} {incr round} {
    remove_fillers
    set cells_before [cell_signatures]
    set nets_before [net_signatures]

    if {$round > 1} {
        # Pad each hold miss that the routed round left at its own load pin, on the database alone.
        # A second repair in this session stops with EST-0104, and the output tree's trunk, routed again in every round,
        # moved hold at the fast corner by up to 0.18 ns in the first round (v_last[0]'s scan input from the repair's
        # +0.1 ns to -0.083 ns on the ECO database of 6b60a98). The pad is the chain that hold_pad_cells chooses for
        # the miss and the endpoint's setup slack, as in the first round. Endpoints within 0.05 ns of a
        # hold miss are padded too where they have 0.3 ns of setup to spare, because this round's reroute moves them
        # as well: the second round of d2453ff cured the miss that it padded and left two others at -0.055 ns. Every
        # figure is read before the first edit, so that no query meets a net without parasitics.
        set hold_ends [dict create]
        foreach corner {fast slow} {
            foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max 0.05] {
                set pin [get_property $path endpoint]
                set name [get_full_name $pin]
                if {![dict exists $hold_ends $name] && ![llength [get_ports -quiet $name]]} {
                    dict set hold_ends $name [list $pin [get_property $path slack] $corner]
                }
            }
        }
        # The weak drivers are those over 0.5 ns of slew on failing setup paths: in the ECO run of 0ac0040 an a21oi_1 of
        # m_axi_rdata[88]'s input path drove 230 um of the north band towards r_beat_data[88] (0.665 ns of slew on the
        # placement's estimate), and setup missed there by 0.147 ns once that flop's clock no longer came late.
        set drivers [dict create]
        dict for {name entry} [weak_drivers 0.0 0.5] {
            lassign $entry pin slew
            dict set drivers $name [list [sta::sta_to_db_pin $pin] $slew]
        }

        # Drive the nets that the routed round left over a slew or capacitance limit at the slow corner from a buffer
        # beside their driver too. Their repair in the first round planned them on placement estimates, and a net that
        # crosses a macro row detours once routed: release 1.6 kept 2 slew and 4 capacitance pins over the limits.
        foreach name [lsort -unique [concat [limit_misses -max_slew slow] [limit_misses -max_capacitance slow]]] {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} continue
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set driver_name [get_full_name $driver]
                if {[dict exists $drivers $driver_name]} continue
                set db_driver [sta::sta_to_db_pin $driver]
                if {[[[$db_driver getInst] getMaster] isBlock]} continue
                set slew [get_property $driver slew_max]
                dict set drivers $driver_name [list $db_driver [expr {[string is double -strict $slew] ? $slew : 0.0}]]
            }
        }
        set pads {}
        dict for {name figures} $hold_ends {
            lassign $figures pin slack corner
            set setup 0.0
            foreach setup_path [find_timing_paths -path_delay max -corner slow -to $pin] {
                set setup [get_property $setup_path slack]
            }
            if {$slack >= 0.0 && $setup < 0.3} continue
            lappend pads [list $name [sta::sta_to_db_pin $pin] $slack $corner $setup]
        }
        # Take out the hold delay cells that the routed round shows to be surplus on paths that miss setup
        set surplus_removed [remove_surplus_hold_cells_routed 0.05 0.15]
        progress "round $round surplus hold cells"

        set padded 0
        set pad_cells 0
        foreach entry $pads {
            lassign $entry name load slack corner setup
            set cells [hold_pad_cells [expr {-$slack}] $setup]
            foreach cell $cells {
                set net [$load getNet]
                set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "hold_late_pad_$pad_cells"]
                $pad setLocation {*}[[$load getInst] getLocation]
                $pad setPlacementStatus PLACED
                set pad_net [odb::dbNet_create $block "hold_late_pad_${pad_cells}_net"]
                $load disconnect
                $load connect $pad_net
                [$pad findITerm A] connect $net
                [$pad findITerm X] connect $pad_net
                incr pad_cells
            }
            puts [format "eco: %s before %s (hold %.3f ns at %s, setup %.3f ns)" [join $cells " + "] $name $slack $corner \
                $setup]
            incr padded
        }
        progress "round $round, $padded hold endpoints padded"

        # Drive the slow nets on paths that the routed round left short of setup, and the nets over a limit, from a buffer
        # beside their driver
        set buffered 0
        dict for {name entry} $drivers {
            lassign $entry driver slew
            if {[lindex [split $name /] 0] in $surplus_removed} continue
            set net [$driver getNet]
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "weak_driver_late_$buffered"]
            $buffer setLocation {*}[[$driver getInst] getLocation]
            $buffer setPlacementStatus PLACED
            set buffer_net [odb::dbNet_create $block "weak_driver_late_${buffered}_net"]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $buffer_net
                }
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffer_net
            puts [format "eco: %s at %.3f ns of slew buffered" $name $slew]
            incr buffered
        }
        progress "round $round, $buffered weak drivers buffered"
    } else {
        # Work the SRAM pins that miss a limit on the extracted wires at their macro.
        # In release 1.3 a hold buffer north of staging bank 1 drove A_DIN[10], whose pin faces the channel south of the
        # row, round the row (1.733 ns against the macro's 0.595 ns), and read-capture flops stood up to 290 um from their
        # A_DOUT pins (108 fF against 64 fF). An input pin gets a buffer beside it, which takes the long wire at the
        # standard cells' limit of 2.5 ns, and an output pin's one load (the capture flop, or a buffer that repair put in
        # front of it) moves beside the pin.
        set slow_pins [concat [limit_misses -max_slew slow] [limit_misses -max_capacitance slow]]
        set pin_misses [lsort -unique [lsearch -all -inline -glob $slow_pins *u_macro/*]]

        # Note the clock pins over 0.15 ns of slew at the slow corner, with their nets.
        # The sign-off's limit is 150 ps at the typical corner, which the slow corner exceeds by 17 to 25% on these pins.
        set slow_clock_pins [dict create]
        foreach pin [get_pins -hierarchical {*/CLK */A_CLK */B_CLK}] {
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > 0.15} {
                dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
            }
        }

        # Time the nets that change from here on placement estimates.
        # Every other net keeps its extracted wires until it is routed again. A net that crosses a macro row detours to a
        # channel, so its estimate is low (in release 1.0 a placement buffer's net read 0.08 pF on its Steiner tree and
        # 0.75 pF extracted), and a second round repairs what such detours put back. Global routes would be closer, but
        # repair_design stops on them with RSZ-0074.
        est::set_parasitics_src placement

        # Move the clock loads that come late behind a routed detour onto a net in their own band
        move_detoured_clock_loads 0.2 500
        progress "round $round clock detours"

        # Bring the clock gates' branches that come early towards their tree's mean
        pad_early_clock_gates 0.3
        set pin_buffers 0
        set pin_loads {}
        foreach name $pin_misses {
            set pin [get_pins $name]
            set iterm [sta::sta_to_db_pin $pin]
            set loads [lsearch -all -inline -not [lmap term [[$iterm getNet] getITerms] {
                expr {[$term isOutputSignal] ? "" : $term}
            }] ""]
            if {[get_property $pin direction] eq "input"} {
                set master [[ord::get_db] findMaster sg13g2_buf_4]
                lassign [beside_macro_pin $iterm $master] x y
                set buffer "sram_pin_buffer_$pin_buffers"
                insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                    -buffer_name $buffer -net_name ${buffer}_net -location [list [micron $x] [micron $y]]
                incr pin_buffers
            } elseif {[llength $loads] == 1} {
                lappend pin_loads [list $iterm [[lindex $loads 0] getInst]]
            } else {
                puts "eco: $name misses a limit and drives [llength $loads] loads, left to repair_design"
            }
        }
        place_read_capture_flops $pin_loads
        puts "eco: round $round, [llength $pin_misses] SRAM pins over a limit, $pin_buffers buffered"

        # Repair slew, capacitance and fanout on the extracted wires.
        # Keep the weakest buffer out of the repair, because its loads are planned on Steiner trees too.
        # On route-7, sg13g2_buf_1 fanout buffers on nets that cross a macro row drove up to 240 fF at 1.5 ns of slew once
        # routed, and without them the stage's setup went from -0.219 ns to +0.036 ns (runs/eco-1.rst).
        set_dont_use [get_lib_cells */sg13g2_buf_1]
        repair_design -slew_margin 20 -cap_margin 20 -verbose
        progress "round $round repair_design"

        # Hang far clock sinks on a leaf buffer beside them
        hang_far_clock_sinks

        # Drive the clock pins still over the slew goal through a buffer beside them.
        # These hang on leaf nets that cross a macro row, so the wire to them runs round the row. In release 1.3 three output
        # configuration registers north of staging bank 1 read 0.51 ns at the slow corner from a leaf buffer south of it.
        # Pins of one net within 60 um of each other share a buffer, up to eight.
        set clock_buffers 0
        dict for {net_name pin_names} $slow_clock_pins {
            set pins {}
            foreach name $pin_names {
                set pin [get_pins $name]
                if {[get_full_name [get_nets -of_objects $pin]] eq $net_name} {
                    set iterm [sta::sta_to_db_pin $pin]
                    set box [$iterm getBBox]
                    lappend pins [list [$box xMin] [$box yMin] $pin $iterm]
                }
            }
            set pins [lsort -integer -index 0 $pins]
            while {[llength $pins] > 0} {
                lassign [lindex $pins 0] x y pin iterm
                set group {}
                set rest {}
                foreach entry $pins {
                    lassign $entry other_x other_y
                    if {[llength $group] < 8 && abs($other_x - $x) + abs($other_y - $y) <= [dbu 60.0]} {
                        lappend group [lindex $entry 2]
                    } else {
                        lappend rest $entry
                    }
                }
                set pins $rest
                set master [[ord::get_db] findMaster sg13g2_buf_8]
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    lassign [beside_macro_pin $iterm $master] x y
                }
                set buffer "clkbuf_slew_$clock_buffers"
                set inst [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [lindex $group 0]] -load_pins $group \
                    -buffer_name $buffer -net_name ${buffer}_net -location [list [micron $x] [micron $y]]]
                [[[$block findInst [get_full_name $inst]] findITerm X] getNet] setSigType CLOCK
                puts "eco: $buffer drives [llength $group] clock pins of $net_name"
                incr clock_buffers
            }
        }
        puts "eco: round $round, $clock_buffers buffers for clock pins over the slew goal"

        split_fanout_misses

        # Delay the glitch-free muxes' input-0 flops towards the trees' insertion delay.
        # In shift the test clock reaches these flops through input 0 of each mux at about 0.9 ns, against a mean of 3.7 ns
        # at every other flop, and the sign-off read 2.8 ns of port register skew (release 1.2). A chain on their branch of
        # the input clock brings the reset synchronizer's flops to 1 ns under the mean, adding at most 1.8 ns at the slow
        # corner. The enable flops on the same branch change the enable on the falling edge, so the change still comes
        # about 1 ns ahead of the next rising edge of vo_hd_clk (half period 3.37 ns). The mux switching check measures the
        # pulses at both corners.
        set mean_arrival [lindex [tree_latency [get_pins -hierarchical {*/CLK */A_CLK */B_CLK}]] 0]
        foreach mux {u_clock_reset.u_cap_mux u_clock_reset.u_vo_mux} {
            set gate_nets {}
            set net [[[$block findInst $mux.u_and0] findITerm A] getNet]
            while {$net ne "NULL"} {
                lappend gate_nets [$net getName]
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} break
                set net [[[$driver getInst] findITerm A] getNet]
            }
            set branches {}
            set flop_pins {}
            foreach inst [$block getInsts] {
                if {![regexp "^[string map {. \\.} $mux]\\.(u_reset0\\.|meta0|enable0)" [$inst getName]]} continue
                set clock [$inst findITerm CLK]
                if {$clock eq "NULL"} continue
                if {[string match *.u_reset0.* [$inst getName]]} {
                    lappend flop_pins [get_pins [$inst getName]/CLK]
                }
                set net [$clock getNet]
                while {$net ne "NULL"} {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} break
                    set input [[$driver getInst] findITerm A]
                    if {$input eq "NULL"} break
                    if {[[$input getNet] getName] in $gate_nets} {
                        dict set branches [$net getName] 1
                        break
                    }
                    set net [$input getNet]
                }
            }
            if {[dict size $branches] != 1 || [llength $flop_pins] != 2} {
                error "$mux: [llength $flop_pins] input-0 flops on [dict size $branches] branches of the input clock"
            }
            set branch [lindex [dict keys $branches] 0]
            lassign [[[[$block findNet $branch] getFirstOutput] getInst] getLocation] x y
            set arrival [tcl::mathfunc::max {*}[lmap pin $flop_pins {get_property $pin arrival_max_rise}]]
            set goal [expr {min($mean_arrival - 1.0, $arrival + 1.8)}]
            set first_arrival $arrival
            for {set pad 0} {$pad < 12 && $goal - $arrival > 0.05} {incr pad} {
                set cell [expr {$goal - $arrival > 0.8 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
                set name "mux_pad_[regsub -all {[^A-Za-z0-9]+} $mux _]_$pad"
                set inst [insert_buffer -buffer_cell $cell -net $branch -buffer_name $name -net_name ${name}_in \
                    -location [list [micron $x] [micron $y]]]
                set next [tcl::mathfunc::max {*}[lmap pin $flop_pins {get_property $pin arrival_max_rise}]]
                if {$next > $goal + 0.05} {
                    remove_buffers $inst
                    break
                }
                set arrival $next
            }
            puts [format "eco: %s input-0 flops from %.3f to %.3f ns (mean of all flops %.3f ns)" $mux $first_arrival $arrival \
                $mean_arrival]
        }


        # Take out the hold delay cells that the extracted wires show to be surplus on paths short of the setup margin
        remove_surplus_hold_cells 0.2 0.1
        progress "round $round surplus hold cells"

        # Repair setup, then hold at both corners with a margin for the new wires.
        # The setup margin covers the routed wires of the repaired nets. In release 1.3 this repair ended at +0.013 ns on
        # the placement estimates, and the stage's own extraction then read -0.159 ns.
        repair_timing -setup -setup_margin 0.2 -verbose
        progress "round $round repair_timing -setup"
        remove_buffer_chains

        # Drive the slow nets that the setup repair leaves inside its margin from a buffer beside their driver
        buffer_weak_drivers 0.2 1.0 sg13g2_buf_8
        progress "round $round weak drivers"
        repair_timing -hold -hold_margin 0.1 -verbose
        progress "round $round repair_timing -hold"

        # Pad the hold misses that the repair leaves, each at its own load pin.
        # repair_timing -hold left a capture flop's path into its queue SRAM's data pin at -0.012 ns in release 1.1,
        # because every buffer it tried on the shared net cost the other loads setup. The pad is the chain that
        # hold_pad_cells chooses for the miss and the endpoint's setup slack.
        # The endpoints are gathered before any other query or edit, because either frees the timer's paths.
        set hold_ends [dict create]
        foreach corner {fast slow} {
            foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max 0.0] {
                set pin [get_property $path endpoint]
                set name [get_full_name $pin]
                if {![dict exists $hold_ends $name]} {
                    dict set hold_ends $name [list $pin [get_property $path slack] $corner]
                }
            }
        }
        set padded 0
        set pad_cells 0
        dict for {name figures} $hold_ends {
            lassign $figures pin slack corner
            if {[llength [get_ports -quiet $name]]} continue
            set net [get_nets -of_objects $pin]
            set setup 0.0
            foreach setup_path [find_timing_paths -path_delay max -corner slow -to $pin] {
                set setup [get_property $setup_path slack]
            }
            set cells [hold_pad_cells [expr {-$slack}] $setup]
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            foreach cell $cells {
                set buffer "hold_pad_$pad_cells"
                insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                    -buffer_name $buffer -net_name ${buffer}_net -location [list [micron $x] [micron $y]]
                incr pad_cells
            }
            puts [format "eco: %s before %s (hold %.3f ns at %s, setup %.3f ns)" [join $cells " + "] $name $slack $corner \
                $setup]
            incr padded
        }
        progress "round $round, $padded hold endpoints padded"

        # Give back recovery that the hold repair took from hresetn's early flops
        move_reset_pins_up hresetn 0.1
        remove_unloaded_buffers
    }

    # Split the nets that the edits above took over the fanout limit
    split_fanout_misses

    # Give the SRAM pins and the gates behind SRAM outputs that the edits above changed a diode of their own.
    # They are new cells, so the legalization below moves them.
    place_macro_diodes

    # Legalize only new and resized cells
    legalize_changed $cells_before
    progress "round $round detailed_placement"

    # Take the wires off every net whose pins changed or whose cells were added, resized or moved
    set touched [dict create]
    dict for {name pins} [net_signatures] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_signature $inst]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: round $round, $changed cells new, resized or moved, [dict size $touched] nets to route again"

    # Route globally from scratch, which gives every net a guide that reaches all its pins.
    # Incremental global routing starts from the saved guides, which predate the antenna diodes added after detailed
    # routing, and stopped with GRT-0703 on such a net. The detailed router keeps the wires of the nets left alone.
    tee -variable route_log {global_route -allow_congestion -verbose}
    set overflow unknown
    regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
    record_check $stage global_route_overflow_$round [expr {$overflow eq "0"}] "$overflow overflow"
    progress "round $round global_route"

    # Fill the rows and route in detail
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $drc_file -or_seed 1 -verbose 1
    progress "round $round detailed_route"

    # Repair antennas on the new wires, rerouting after each pass as the routing stage does.
    # Only the diodes are legalized, so that a pass moves no other cell. Up to three passes are run, because two left
    # one net over the ratio in release 1.1.
    set passes 0
    while {$passes < 3} {
        remove_fillers
        set cells_before [cell_signatures]

        # Stop once a pass inserts no diode, since repair_antennas reports a repair then as well
        if {![repair_antennas sg13g2_antennanp -ratio_margin 10] || [dict size [cell_signatures]] == [dict size $cells_before]} {
            filler_placement $fill_cells
            break
        }
        legalize_changed $cells_before
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $drc_file -or_seed 1 -verbose 1
        incr passes
    }
    set markers [llength [regexp -all -inline {violation type:} [read_file $drc_file]]]
    record_check $stage router_violations_$round [expr {$markers == 0}] \
        "$markers markers left by the detailed router after $passes antenna passes"
    progress "round $round antenna repair"

    # Measure the round on its own extraction
    save_stage $stage
    extract_saved [file join [stage_dir $stage] $::env(DESIGN).odb] $spef
    read_extraction $spef
    puts "misses after round $round:"
    set after [misses]
    progress "round $round measured"
    set open [dict get $after "fanout drivers"]
    foreach name {"slew pins, slow" "slew pins, fast" "capacitance pins, slow" "capacitance pins, fast"
            "setup endpoints, slow" "hold endpoints, slow" "hold endpoints, fast"} {
        incr open [dict get $after $name]
    }
    if {$open == 0} {
        break
    }

    # Go on only for hold and setup misses, which are all that a later round works
    if {[dict get $after "hold endpoints, slow"] + [dict get $after "hold endpoints, fast"] +
            [dict get $after "setup endpoints, slow"] == 0} {
        break
    }
}

# Check the saved database
set failed [catch {check_placement -verbose -report_file_name [file join [stage_dir $stage] placement.rpt]} message]
record_check $stage legal_placement [expr {!$failed}] [expr {$failed ? $message : "check_placement clean"}]
tee -quiet -variable antenna_log [list check_antennas -report_file [file join [stage_dir $stage] antenna.rpt]]
set antennas unknown
regexp {Found (\d+) net violations} $antenna_log -> antennas
record_check $stage antennas [expr {$antennas eq "0"}] "$antennas nets break the antenna rule"

# Write the misses before and after
set channel [open [file join [stage_dir $stage] misses.rpt] w]
puts $channel [format "%-28s %12s %12s" figure route eco]
dict for {name value} $before {
    puts $channel [format "%-28s %12s %12s" $name $value [dict get $after $name]]
}
close $channel

set electrical [dict get $after "fanout drivers"]
foreach corner {slow fast} {
    incr electrical [dict get $after "slew pins, $corner"]
    incr electrical [dict get $after "capacitance pins, $corner"]
}
record_check $stage electrical [expr {$electrical == 0}] \
    [format "%d slew, %d capacitance pins over, %d drivers over the fanout limit" \
        [expr {[dict get $after {slew pins, slow}] + [dict get $after {slew pins, fast}]}] \
        [expr {[dict get $after {capacitance pins, slow}] + [dict get $after {capacitance pins, fast}]}] \
        [dict get $after "fanout drivers"]]
record_check $stage setup [expr {[dict get $after "setup endpoints, slow"] == 0}] \
    [format "worst %s ns, total %s ns, %d failing endpoints at the slow corner" [dict get $after "setup worst ns, slow"] \
        [dict get $after "setup total ns, slow"] [dict get $after "setup endpoints, slow"]]
set hold_ends [expr {[dict get $after "hold endpoints, slow"] + [dict get $after "hold endpoints, fast"]}]
record_check $stage hold [expr {$hold_ends == 0}] [format "worst %s ns slow, %s ns fast, %d failing endpoints" \
    [dict get $after "hold worst ns, slow"] [dict get $after "hold worst ns, fast"] $hold_ends]
