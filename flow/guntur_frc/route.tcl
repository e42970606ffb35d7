# Guntur-FRC routing

source $::env(DESIGN_DIR)/setup.tcl
source $::env(DESIGN_DIR)/repair.tcl
source $::env(DESIGN_DIR)/unloaded.tcl
source $::env(DESIGN_DIR)/macro_diodes.tcl
set stage route
start_checks $stage
load_stage cts
set ::clock_tree_built 1
read_constraints $sdc_file
set block [ord::get_db_block]

# Stop the clocks at the enables of the glitch-free muxes, as in the clock tree stage
set_disable_timing -from B -to X [get_cells {*.u_and0 *.u_and1}]

# Keep signals on Metal1 to Metal5, below the TopMetal1 grid and the chip's TopMetal2
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route globally from scratch, and stop on overflow before the detailed router spends hours on it
set congestion_file [file join [stage_dir $stage] congestion.rpt]
proc route_globally {check report} {
    tee -file [file join [stage_dir $::stage] $report] -variable route_log \
        [list global_route -congestion_report_file $::congestion_file -allow_congestion -verbose]
    set overflow unknown
    regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
    record_check $::stage $check [expr {$overflow eq "0"}] "$overflow overflow"
    if {$overflow ne "0"} {
        error "global route left $overflow overflow"
    }
}
route_globally global_route_overflow global_route.rpt

# Repair slew, load and timing on the global routes, which are longer than the placement estimate where
# wires go round the macro rows, then route the moved nets again
# The margins cover the scatter of the layer fit, whose 90th percentile net extracts 1.18 times the fitted value.
# The incremental routes may leave some overflow, so the design is routed again from scratch after the last repair.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -verbose
remove_buffer_chains
# The hold margin covers the detailed routes, which left 34 hold misses of up to 0.083 ns at 0.05 ns of margin
repair_timing -hold -hold_margin 0.1 -verbose

# Move reset pins inside the incremental route, so that it sees their nets change.
# Moved outside it, a net with a new pin kept its old route, and the estimate from global routes stopped on it with
# RSZ-0074.
global_route -start_incremental
move_reset_pins_up hresetn 0.1
remove_unloaded_buffers
detailed_placement
global_route -end_incremental -allow_congestion

# Repair slew and load once more, because hold repair also drives long routes.
# In route-7 a hold delay cell drove 319 fF at 2.0 ns of slew to a staging bank's address, the worst setup path.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# Put a diode beside each SRAM input and each gate that an SRAM output drives, after the last repair that changes
# those nets and before the last global route, so that the routes are planned with them (macro_diodes.tcl).
# Only the diodes are legalized, so that no cell of the clock tree or the repaired paths moves.
place_macro_diodes
global_connect
legalize_macro_diodes

# Route globally from scratch once more.
# After the crossing gaps were closed to cells, the last incremental route left overflow, and the detailed router
# refused its guides with DRT-0352, while a route from scratch ends without overflow after its extra iterations.
route_globally global_route_overflow_final global_route_final.rpt
estimate_parasitics -global_routing
report_to $stage global_route_timing.rpt {report_checks -path_delay max -corner slow -group_path_count 3}

# Repair antennas with diodes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
tee -quiet -variable antenna_log {check_antennas}
set global_antennas 0
regexp {Found (\d+) net violations} $antenna_log -> global_antennas
puts "antenna nets after repair at global route: $global_antennas"

# Fill the rows before detailed routing.
# Decap cells break rule M1.b in the kit's deck, so only plain fill is used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set failed [catch {check_placement -verbose -report_file_name [file join [stage_dir $stage] placement.rpt]} message]
record_check $stage legal_placement [expr {!$failed}] [expr {$failed ? $message : "check_placement clean"}]

# Route in detail
set drc_file [file join [stage_dir $stage] route_drc.rpt]
detailed_route -output_drc $drc_file -or_seed 1 -verbose 1
set markers [llength [regexp -all -inline {violation type:} [read_file $drc_file]]]
record_check $stage router_violations [expr {$markers == 0}] "$markers markers left by the detailed router"

# Repair what antenna violations the routed wires still have, rerouting after each round
set rounds 0
# The fill comes out first, to leave room for the diodes beside the gates.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
while {$rounds < 2} {
    remove_fillers

    # Stop once a pass inserts no diode, since repair_antennas reports a repair then as well
    set cells [llength [$block getInsts]]
    if {![repair_antennas sg13g2_antennanp -ratio_margin 10] || [llength [$block getInsts]] == $cells} {
        filler_placement $fill_cells
        break
    }
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $drc_file -or_seed 1 -verbose 1
    incr rounds
}
puts "antenna repair after detailed routing: $rounds rounds"
set markers [llength [regexp -all -inline {violation type:} [read_file $drc_file]]]
record_check $stage router_violations_after_antenna_repair [expr {$markers == 0}] "$markers markers after antenna repair"

# Count antenna violations on the routed wires
tee -quiet -variable antenna_log [list check_antennas -report_file [file join [stage_dir $stage] antenna.rpt]]
set antennas unknown
regexp {Found (\d+) net violations} $antenna_log -> antennas
record_check $stage antennas [expr {$antennas eq "0"}] "$antennas nets break the antenna rule"

save_stage $stage

# Report slack per clock on extracted parasitics.
# The timer reads the extraction only from a SPEF, so it is written and read back.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set spef_file [file join [stage_dir $stage] $::env(DESIGN).spef]
write_spef $spef_file
read_corner_spefs $spef_file
set channel [open [file join [stage_dir $stage] timing.rpt] w]
puts $channel [format "%-12s %10s %10s %10s %10s" clock setup_ns tns_ns hold_slow hold_fast]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set figures {}
    foreach {delay corner} {max slow min slow min fast} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 5 -sort_by_slack -to [get_clocks $clock]]
        lappend figures [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    set total 0.0
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0 -to [get_clocks $clock]] {
        set total [expr {$total + [get_property $path slack]}]
    }
    set line [format "%-12s %10s %10.3f %10s %10s" $clock [lindex $figures 0] $total {*}[lrange $figures 1 2]]
    puts $line
    puts $channel $line
}
close $channel
report_to $stage worst_paths.rpt {report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded}

report_to $stage hold_paths.rpt {report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded}

# Time each glitch-free mux enable against the clock at its gate.
# The repair leaves these arcs cut, and the sign-off modes hold the enables by case analysis, so only here does the
# timer see an enable that changes while the clock is high.
set mux_enables [get_pins -of_objects [get_cells {*.u_and0 *.u_and1}] -filter "name == B"]
unset_disable_timing -from B -to X [get_cells {*.u_and0 *.u_and1}]
report_to $stage mux_enables.rpt {report_checks -path_delay min_max -corner slow -to $mux_enables -group_path_count 4}
set enable_paths [find_timing_paths -path_delay max -corner slow -to $mux_enables -sort_by_slack]
if {[llength $enable_paths] == 0} {
    record_check $stage mux_enable_setup 0 "no enable path was timed"
} else {
    set enable_slack [get_property [lindex $enable_paths 0] slack]
    record_check $stage mux_enable_setup [expr {$enable_slack >= 0}] [format "worst %.3f ns at the slow corner" $enable_slack]
}
