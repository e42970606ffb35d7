# Guntur-FRC last electrical fixes

source $::env(DESIGN_DIR)/setup.tcl
set stage fix
start_checks $stage
load_stage eco
set ::clock_tree_built 1
set block [ord::get_db_block]

# Time the ECO stage's own extraction, with the port delays counted from the extracted clock arrival
proc time_extraction {spef} {
    read_corner_spefs $spef
    read_constraints $::sdc_file
    set_disable_timing -from B -to X [get_cells {*.u_and0 *.u_and1}]
}
time_extraction [file join [stage_dir eco] $::env(DESIGN).spef]

# Route on the routing stage's layers and adjustments
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Give the pins over a slew or capacitance limit at both corners
proc electrical_pins {} {
    set pins {}
    foreach corner {slow fast} {
        tee -quiet -variable text \
            [list report_check_types -max_slew -max_capacitance -violators -no_line_splits -scenes $corner]
        foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

# Buffer each standard-cell net that misses a limit, beside its driver.
# The ECO stage repairs on placement estimates the nets that it changes, and in release 1.4 two read multiplexer gates
# of the register block (sg13g2_a22oi_1) then drove routed wires of up to 345 fF at 4.4 ns of slew. A strong buffer
# beside the driver takes the wire as routed, so nothing else moves.
set nets [dict create]
foreach name [electrical_pins] {
    set net [get_nets -of_objects [get_pins $name]]
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [[$driver getNet] getSigType] eq "CLOCK"} {
        puts "fix: $name is on a net that no standard cell drives or on a clock net, left as it is"
        continue
    }
    dict set nets [[$driver getNet] getName] [list $net [$driver getInst]]
}
remove_fillers
set buffers {}
dict for {name entry} $nets {
    lassign $entry net driver
    lassign [$driver getLocation] x y
    set inst [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name fix_buffer -net_name fix_net \
        -location [list [micron $x] [micron $y]]]
    lappend buffers [$block findInst [get_full_name $inst]]
    puts "fix: $name buffered beside [$driver getName]"
}
record_check $stage buffered_nets 1 "[llength $buffers] nets buffered beside their driver"

# Seat the new buffers with every other cell held
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Route the buffers' nets again and keep every other wire.
# The nets under a non-default rule (the output tree's trunk) lose the rule here, so that the detailed router keeps
# their wires. It reroutes such nets in any case, and in a trial that rerouted them too, an output configuration
# register's leaf net came out 0.5 ns slower and missed hold by 0.41 ns at the fast corner in shift.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
foreach inst $buffers {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
tee -variable route_log {global_route -allow_congestion -verbose}
set overflow unknown
regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
record_check $stage global_route_overflow [expr {$overflow eq "0"}] "$overflow overflow"
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
set drc_file [file join [stage_dir $stage] route_drc.rpt]
detailed_route -output_drc $drc_file -or_seed 1 -verbose 1

# Repair antennas once on the new wires, with the diodes seated as the buffers were
remove_fillers
set before [lmap inst [$block getInsts] {$inst getName}]
if {[repair_antennas sg13g2_antennanp -ratio_margin 10]} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] in $before} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] ne "BLOCK"} {
            $inst setPlacementStatus PLACED
        }
    }
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $drc_file -or_seed 1 -verbose 1
} else {
    filler_placement $fill_cells
}
set markers [llength [regexp -all -inline {violation type:} [read_file $drc_file]]]
record_check $stage router_violations [expr {$markers == 0}] "$markers markers left by the detailed router"

# Check and save the database
set failed [catch {check_placement -verbose -report_file_name [file join [stage_dir $stage] placement.rpt]} message]
record_check $stage legal_placement [expr {!$failed}] [expr {$failed ? $message : "check_placement clean"}]
tee -quiet -variable antenna_log [list check_antennas -report_file [file join [stage_dir $stage] antenna.rpt]]
set antennas unknown
regexp {Found (\d+) net violations} $antenna_log -> antennas
record_check $stage antennas [expr {$antennas eq "0"}] "$antennas nets break the antenna rule"
save_stage $stage

# Measure the result on its own extraction
set spef [file join [stage_dir $stage] $::env(DESIGN).spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $spef
time_extraction $spef
set left [electrical_pins]
record_check $stage electrical [expr {[llength $left] == 0}] "[llength $left] pins over a slew or capacitance limit [lrange $left 0 4]"
foreach {delay corner} {max slow min fast min slow} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set name [expr {$delay eq "max" ? "setup_$corner" : "hold_$corner"}]
    record_check $stage $name [expr {[string is double -strict $worst] && $worst >= 0}] "worst $worst ns"
}
