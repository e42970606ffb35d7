# Flow timing of one mode and corner

set mode $::env(CORRELATION_MODE)
set corner $::env(CORRELATION_CORNER)
set spef $::env(CORRELATION_SPEF)
set out $::env(CORRELATION_OUT)
file mkdir $out

# Read this corner's Liberty alone
set key [string toupper $corner]
foreach lib [list $::env(STDCELL_${key}_LIB) {*}$::env(SRAM_${key}_LIBS)] {
    read_liberty $lib
}

# Read the routed database and the flow's own extraction, with the capacitance scaled for this corner as the flow's
# layer RC file scales it
read_db $::env(CORRELATION_ODB)
source $::env(DESIGN_DIR)/rc.tcl
set scale [dict get $::capacitance_scale $corner]
set source [open $spef]
set text [read $source]
close $source
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
    error "$spef has no capacitance unit of 1 PF to scale"
}
set spef [file join $out flow_$corner.spef]
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
unset text
puts "flow SPEF read with the capacitance scaled by $scale"
read_spef $spef

# Read the mode's constraints on the built tree, with the checks that the sign-off turns on
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the SPEF again, as the sign-off does. Once the SDC has asked for a clock arrival, the timer keeps each net's
# reduced model, and a load set after that reaches the timing only through a fresh read.
read_spef $spef

set channel [open [file join $out session.tsv] w]
puts $channel "mode\t$mode\t$corner"

# List the mode's clocks
foreach clock [all_clocks] {
    puts $channel "clock\t[get_name $clock]"
}

# Record the mux enables. Case analysis holds them in every mode, so their B to X arcs carry no clock and the flow's
# set_disable_timing on them is left out here, as in the sign-off.
foreach pin [get_pins {*.u_and0/B *.u_and1/B}] {
    puts $channel "enable\t[get_full_name $pin]\t[sta::pin_sim_logic_value $pin]"
}

# Count loaded drivers that the SPEF left bare
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    error "cannot read report_parasitic_annotation"
}
set block [ord::get_db_block]
set loaded_bare 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    # The report escapes brackets in instance names, and the database may keep them either way
    if {[regexp {^(.*)/([^/]+)$} $name -> instance terminal]} {
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $instance]]
        }
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $terminal]}]
    } else {
        set term [$block findBTerm [string map {\\ {}} $name]]
    }
    if {$term eq "NULL"} {
        error "unannotated driver $name is not in the database"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr loaded_bare
        puts "unannotated driver with loads: $name"
    }
}
puts $channel "annotation\t$bare\t$loaded_bare"

# Write the worst paths of each group as the sign-off writes them
set_cmd_units -time ns -capacitance fF -resistance kohm
foreach {side name} {max setup min hold} {
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 4 > [file join $out $name.rpt]
    puts $channel "worst\t$side\t[format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]"
}
puts $channel "end"
close $channel
puts "correlation: $mode $corner timed"
