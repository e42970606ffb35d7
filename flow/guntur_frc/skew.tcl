# Guntur-FRC clock skew repair on the routed database
#
# The ECO stage's database is measured on its own extraction, each clock tree's early branches get pad buffers
# (clock_skew.tcl), the hold misses that the pads leave get delay cells at their load pins, and the changed cells and
# nets are legalized and routed again. The stage measures itself on a new extraction. It repairs no antenna: the antenna
# stage that follows checks every net, with the SRAM inputs' own metal counted.

source $::env(DESIGN_DIR)/setup.tcl
source $::env(DESIGN_DIR)/clock_detours.tcl
source $::env(DESIGN_DIR)/clock_skew.tcl
set stage skew
start_checks $stage

# The ECO stage's measures and its legalization, taken from its script, which runs that stage when it is sourced
proc script_procs {path names} {
    set text [read_file $path]
    foreach name $names {
        set start [string first "\nproc $name " $text]
        if {$start < 0} {
            error "$path defines no procedure $name"
        }
        set body ""
        foreach line [split [string range $text [expr {$start + 1}] end] \n] {
            append body $line \n
            if {[info complete $body]} break
        }
        uplevel #0 $body
    }
}
script_procs $::env(DESIGN_DIR)/eco.tcl {read_extraction fanout_misses hold_pad_cells limit_misses slack_figures misses
    extract_saved cell_signature cell_signatures net_signatures legalize_changed}

load_stage eco
set ::clock_tree_built 1
set block [ord::get_db_block]
set tops {u_clock_reset.u_core_test_mux.u_mux u_clock_reset.u_cap_mux.u_or u_clock_reset.u_vo_mux.u_or
    u_clock_reset.u_reg_test_mux.u_mux}
set tree_names [dict create u_clock_reset.u_core_test_mux.u_mux core u_clock_reset.u_cap_mux.u_or capture \
    u_clock_reset.u_vo_mux.u_or output u_clock_reset.u_reg_test_mux.u_mux register]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set drc_file [file join [stage_dir $stage] route_drc.rpt]

# Route on the routing stage's layers and adjustments
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Measure the ECO stage's database on its extraction, copied here so that the corner copies are written in this stage
set input_spef [file join [stage_dir $stage] eco_input.spef]
file copy -force [file join [stage_dir eco] $::env(DESIGN).spef] $input_spef
read_extraction $input_spef
puts "misses before the pads:"
set before [misses]
set skew_before [report_tree_skew $tops]

# Pad the early branches of every tree towards 0.4 ns of skew, on placement estimates for the nets that change.
# 0.4 ns leaves room under the requirements' 0.6 ns for the difference between these estimates and the routed wires.
remove_fillers
set cells_before [cell_signatures]
set nets_before [net_signatures]
est::set_parasitics_src placement
set pads [pad_early_branches $tops 0.4 0.02]
puts "skew: $pads pads"
report_tree_skew $tops

# Give each hold miss that the pads leave, at either corner, delay cells at its own load pin.
# The endpoints are gathered before any other query or edit, because either frees the timer's paths.
set hold_ends [dict create]
foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max 0.0] {
        set pin [get_property $path endpoint]
        if {![dict exists $hold_ends [get_full_name $pin]]} {
            dict set hold_ends [get_full_name $pin] [list $pin [get_property $path slack]]
        }
    }
}
set hold_cells 0
dict for {name figures} $hold_ends {
    lassign $figures pin slack
    if {[llength [get_ports -quiet $name]]} continue
    set setup 0.0
    foreach path [find_timing_paths -path_delay max -corner slow -to $pin] {
        set setup [get_property $path slack]
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    foreach cell [hold_pad_cells [expr {-$slack}] $setup] {
        set buffer "skew_hold_pad_[incr hold_cells]"
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_name $buffer \
            -net_name ${buffer}_net -location [list [micron $x] [micron $y]]
    }
}
puts "skew: [dict size $hold_ends] hold misses, $hold_cells delay cells"

# Legalize the new cells, take the wires off every net whose pins changed, and route globally from scratch and in detail,
# as the ECO stage does
legalize_changed $cells_before
set touched [dict create]
dict for {name pins} [net_signatures] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_signature $inst]} continue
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
puts "skew: [dict size $touched] nets to route again"
tee -variable route_log {global_route -allow_congestion -verbose}
set overflow unknown
regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
record_check $stage global_route_overflow [expr {$overflow eq "0"}] "$overflow overflow"
filler_placement $fill_cells
global_connect
detailed_route -output_drc $drc_file -or_seed 1 -verbose 1
set markers [llength [regexp -all -inline {violation type:} [read_file $drc_file]]]
record_check $stage router_violations [expr {$markers == 0}] "$markers markers left by the detailed router"
save_stage $stage

# Measure the stage on its own extraction
set spef [file join [stage_dir $stage] $::env(DESIGN).spef]
extract_saved [file join [stage_dir $stage] $::env(DESIGN).odb] $spef
read_extraction $spef
puts "misses after the pads:"
set after [misses]
set skew_after [report_tree_skew $tops]
foreach top $tops {
    lassign [dict get $skew_before $top] low high skew
    lassign [dict get $skew_after $top] new_low new_high new_skew
    record_check $stage "skew_[dict get $tree_names $top]" [expr {$new_skew <= $skew || $new_skew <= 0.4}] \
        [format "%.3f to %.3f ns, skew %.3f ns (before the pads %.3f to %.3f ns, skew %.3f ns; slow corner, merged constraints)" \
            $new_low $new_high $new_skew $low $high $skew]
}

set channel [open [file join [stage_dir $stage] misses.rpt] w]
puts $channel [format "%-28s %12s %12s" figure eco skew]
dict for {name value} $before {
    puts $channel [format "%-28s %12s %12s" $name $value [dict get $after $name]]
}
close $channel

set failed [catch {check_placement -verbose -report_file_name [file join [stage_dir $stage] placement.rpt]} message]
record_check $stage legal_placement [expr {!$failed}] [expr {$failed ? $message : "check_placement clean"}]
set electrical [dict get $after "fanout drivers"]
foreach corner {slow fast} {
    incr electrical [dict get $after "slew pins, $corner"]
    incr electrical [dict get $after "capacitance pins, $corner"]
}
record_check $stage electrical [expr {$electrical == 0}] "$electrical slew, capacitance and fanout misses"
record_check $stage setup [expr {[dict get $after "setup endpoints, slow"] == 0}] \
    [format "worst %s ns, %d failing endpoints at the slow corner" [dict get $after "setup worst ns, slow"] \
        [dict get $after "setup endpoints, slow"]]
set hold_ends [expr {[dict get $after "hold endpoints, slow"] + [dict get $after "hold endpoints, fast"]}]
record_check $stage hold [expr {$hold_ends == 0}] [format "worst %s ns slow, %s ns fast, %d failing endpoints" \
    [dict get $after "hold worst ns, slow"] [dict get $after "hold worst ns, fast"] $hold_ends]
