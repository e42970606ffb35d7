# Guntur-FRC antenna repair with the SRAMs' own metal counted
#
# check_antennas leaves out the metal inside a macro behind its pin, which the SRAM LEF states as the pin's
# ANTENNAMAXAREACAR (3 to 82 on the inputs of these SRAMs), while the kit's rule sums that metal with the route's
# ('signoff help closing', ihp-sg13g2). So in this stage each SRAM input's gate area is scaled down for the checker,
# until the checker's limit on the route's metal is the layer's limit less the pin's greatest own ratio and a margin:
#     gate' = gate * (limit - own - margin) / limit
# With every metal layer's cumulative limit at 200, an input with an own ratio of 9.8 is then held to 186.2 on the
# route's metal. The margin is for the GDS measure, which reads a little more metal than the checker: on staging bank
# 0's A_DIN[11] in the routing stage of commit c554ec3 the GDS gave 201.6, where the checker gave 191.45 on the route
# and the pin states 9.84.
# repair_antennas then puts diodes where the sum breaks the limit, the new diodes are legalized with every other cell
# held, and the rows are filled and routed in detail again. The kit's figures are put back before the database is
# saved, and the stage records the checker's count both ways.

source $::env(DESIGN_DIR)/setup.tcl
source $::env(DESIGN_DIR)/macro_diodes.tcl
set stage antenna
start_checks $stage
read_libraries
read_db [file join [stage_dir skew] $::env(DESIGN).odb]
set block [ord::get_db_block]
set antenna_margin 4.0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set drc_file [file join [stage_dir $stage] route_drc.rpt]

# Route on the routing stage's layers and adjustments
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The cumulative area limit that every metal layer shares
proc metal_limit {} {
    set limits {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
        lappend limits [[$layer getDefaultAntennaRule] getCAR]
    }
    set limits [lsort -unique -real $limits]
    if {[llength $limits] != 1} {
        error "the metal layers' cumulative antenna limits differ: $limits"
    }
    return [lindex $limits 0]
}

# The default antenna model of each input in an SRAM LEF: a dict of {macro pin} to a list of {keyword value layer}.
# The OpenROAD Tcl binding cannot read a model's entries back, so they are read from the LEF that the database came from.
proc lef_input_models {path} {
    set models [dict create]
    set macro ""
    set pin ""
    set input 0
    set entries {}
    foreach line [split [read_file $path] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { set macro [lindex $words 1] }
            PIN { set pin [lindex $words 1]; set input 0; set entries {} }
            DIRECTION { set input [expr {[lindex $words 1] eq "INPUT"}] }
            ANTENNAMODEL {
                if {[lindex $words 1] ne "OXIDE1"} {
                    error "$path: $macro $pin has antenna model [lindex $words 1], which this stage does not handle"
                }
            }
            ANTENNAGATEAREA - ANTENNAMAXAREACAR - ANTENNAMAXSIDEAREACAR - ANTENNAMAXCUTCAR {
                if {[llength $words] != 5 || [lindex $words 2] ne "LAYER" || ![string is double -strict [lindex $words 1]]} {
                    error "$path: $macro $pin: cannot read '$line'"
                }
                lappend entries [list [lindex $words 0] [lindex $words 1] [lindex $words 3]]
            }
            END {
                if {$pin ne "" && [lindex $words 1] eq $pin} {
                    if {$input && [llength $entries] > 0} {
                        dict set models [list $macro $pin] $entries
                    }
                    set pin ""
                }
            }
        }
    }
    return $models
}

# Give each SRAM input a default antenna model from its entries, with the gate areas multiplied by a factor that
# depends on the pin's greatest own ratio: {own} is substituted into the expression. Returns the number of pins set.
proc set_input_models {models factor} {
    set db [ord::get_db]
    set tech [$db getTech]
    set count 0
    dict for {key entries} $models {
        lassign $key macro pin
        set master [$db findMaster $macro]
        if {$master eq "NULL"} continue
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} {
            error "$macro has no pin $pin"
        }
        set own 0.0
        foreach entry $entries {
            lassign $entry keyword value
            if {$keyword eq "ANTENNAMAXAREACAR"} {
                set own [expr {max($own, $value)}]
            }
        }
        set scale [expr [string map [list {{own}} $own] $factor]]
        set model [$mterm createDefaultAntennaModel]
        foreach entry $entries {
            lassign $entry keyword value name
            set layer [$tech findLayer $name]
            if {$layer eq "NULL"} {
                error "$macro $pin names an unknown layer $name"
            }
            switch $keyword {
                ANTENNAGATEAREA { $model addGateAreaEntry [expr {$value * $scale}] $layer }
                ANTENNAMAXAREACAR { $model addMaxAreaCAREntry $value $layer }
                ANTENNAMAXSIDEAREACAR { $model addMaxSideAreaCAREntry $value $layer }
                ANTENNAMAXCUTCAR { $model addMaxCutCAREntry $value $layer }
            }
        }
        incr count
    }
    return $count
}

# The supply pins of placed cells that are on no net
proc open_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    return $open
}

# Run check_antennas and return its count of nets
proc antenna_nets {report} {
    tee -quiet -variable log [list check_antennas -report_file $report]
    if {![regexp {Found (\d+) net violations} $log -> nets]} {
        error "check_antennas gave no count of nets"
    }
    return $nets
}

set models [dict create]
foreach lef $sram_lefs {
    set models [dict merge $models [lef_input_models $lef]]
}
set limit [metal_limit]
set margin $antenna_margin
set pins [set_input_models $models "($limit - {own} - $margin) / $limit"]
if {$pins == 0} {
    error "no SRAM input in the database has an antenna model in the SRAM LEFs"
}
set before [antenna_nets [file join [stage_dir $stage] antenna_sram_before.rpt]]
puts "antenna: $pins SRAM inputs held to $limit less their own ratio and $margin; $before nets over before repair"

# Repair, legalize the new diodes alone, fill and route again. Up to three passes.
set passes 0
while {$passes < 3} {
    remove_fillers
    set names [dict create]
    foreach inst [$block getInsts] {
        dict set names [$inst getName] 1
    }
    repair_antennas sg13g2_antennanp
    set ::macro_diodes_new {}
    foreach inst [$block getInsts] {
        if {![dict exists $names [$inst getName]]} {
            lappend ::macro_diodes_new $inst
        }
    }
    set added [llength $::macro_diodes_new]
    puts "antenna: pass [expr {$passes + 1}] added $added diodes"
    if {$added == 0} {
        filler_placement $fill_cells
        break
    }
    legalize_macro_diodes
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $drc_file -or_seed 1 -verbose 1
    incr passes
}
# Tie the supply pins of the fill that the last pass put back
global_connect

set after [antenna_nets [file join [stage_dir $stage] antenna_sram.rpt]]
record_check $stage antennas_with_sram_metal [expr {$after == 0}] \
    "$after nets over with the SRAM inputs' own metal counted (margin $margin), $before before $passes repair passes"

# Put the kit's figures back and check as the other stages do
set_input_models $models 1.0
set kit [antenna_nets [file join [stage_dir $stage] antenna.rpt]]
record_check $stage antennas [expr {$kit == 0}] "$kit nets break the antenna rule"

set markers 0
if {[file exists $drc_file]} {
    set markers [llength [regexp -all -inline {violation type:} [read_file $drc_file]]]
}
record_check $stage router_violations [expr {$markers == 0}] "$markers markers left by the detailed router"
set open [open_supply_pins]
record_check $stage supply_pins [expr {$open == 0}] "$open supply pins of cells on no net"
set failed [catch {check_placement -verbose -report_file_name [file join [stage_dir $stage] placement.rpt]} message]
record_check $stage legal_placement [expr {!$failed}] [expr {$failed ? $message : "check_placement clean"}]

save_stage $stage
