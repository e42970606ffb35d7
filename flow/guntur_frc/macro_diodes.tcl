# Antenna diodes at the SRAMs' pins and the block's inputs
#
# OpenROAD's view of an SRAM has only what its LEF states, so check_antennas sees neither the metal nor the gates
# inside it, nor the drivers behind its outputs, and repair_antennas leaves nets across a macro's edge that break the
# kit's antenna rule in the GDS. An SRAM's own wire behind an input takes up to 41% of the limit. So every SRAM input
# gets an sg13g2_antennanp beside it, and so does every gate that an SRAM output drives, whatever check_antennas says
# of the net ('signoff help closing', ihp-sg13g2). The gates behind the block's inputs get one too, because their
# driver stands outside the block: a hold delay cell on m_axi_rdata[92] came to 201.2 in the GDS.
#
# The procedure is idempotent: each diode names the pin that it protects in a property, and a pin whose net holds
# its diode keeps it, so the procedure can run again after each repair that changes the nets at the macros, and adds
# a diode only where a pin lost its own to another net or never had one. An SRAM input's diode is put just outside the
# macro's edge at the pin, and a gate's diode on the gate. legalize_macro_diodes then moves only the new diodes, to
# the nearest free sites, which for an input lie outside the macro's 10 um halo.

set ::macro_diode_master sg13g2_antennanp

proc is_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq $::macro_diode_master}]
}

# The centre of a pin's shapes, in database units
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# True where the pin's net holds a diode that protects the pin
proc has_own_diode {net iterm} {
    set key [pin_key $iterm]
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {![is_diode $inst]} continue
        set property [odb::dbStringProperty_find $inst guntur_protects]
        if {$property ne "NULL" && [$property getValue] eq $key} {
            return 1
        }
    }
    return 0
}

# A point just outside the macro's edge that is nearest to the pin, where a cell row can take the diode
proc outside_macro {macro point margin} {
    lassign $point x y
    set box [$macro getBBox]
    set distances [dict create \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    switch $side {
        south { return [list $x [expr {[$box yMin] - $margin}]] }
        north { return [list $x [expr {[$box yMax] + $margin}]] }
        west  { return [list [expr {[$box xMin] - $margin}] $y] }
        east  { return [list [expr {[$box xMax] + $margin}] $y] }
    }
}

proc new_macro_diode {block master net point iterm} {
    while {[$block findInst "macro_diode_$::macro_diode_count"] ne "NULL"} {
        incr ::macro_diode_count
    }
    set inst [odb::dbInst_create $block $master "macro_diode_$::macro_diode_count"]
    incr ::macro_diode_count
    lassign $point x y
    set width [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    odb::dbStringProperty_create $inst guntur_protects [pin_key $iterm]
    lappend ::macro_diodes_new $inst
    return $inst
}

# Put a diode on each gate of a net that has none of its own. Returns the number of diodes added.
proc protect_gates {block master net} {
    set added 0
    foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[$sink isOutputSignal] || [is_diode $inst] || [[$inst getMaster] isBlock]} continue
        if {![has_own_diode $net $sink]} {
            new_macro_diode $block $master $net [iterm_centre $sink] $sink
            incr added
        }
    }
    return $added
}

# Put a diode beside each SRAM input and beside each gate that an SRAM output or a block input drives.
# Returns the number of diodes added.
proc place_macro_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::macro_diode_master]
    if {$master eq "NULL"} {
        error "no master $::macro_diode_master"
    }
    set units [$block getDbUnitsPerMicron]
    set margin [expr {round(2.0 * $units)}]
    if {![info exists ::macro_diode_count]} {
        set ::macro_diode_count 0
    }
    set inputs 0
    set sinks 0
    set macros 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        incr macros
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                if {![has_own_diode $net $iterm]} {
                    new_macro_diode $block $master $net [outside_macro $macro [iterm_centre $iterm] $margin] $iterm
                    incr inputs
                }
            } elseif {[$iterm isOutputSignal]} {
                incr sinks [protect_gates $block $master $net]
            }
        }
    }
    if {$macros == 0} {
        error "place_macro_diodes found no macro"
    }

    # Protect the gates behind the block's inputs too, whose drivers stand outside the block
    set port_sinks 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        incr port_sinks [protect_gates $block $master $net]
    }
    puts "macro diodes: $inputs added at SRAM inputs, $sinks at gates that SRAM outputs drive, on $macros macros,\
        $port_sinks at gates that block inputs drive"
    return [expr {$inputs + $sinks + $port_sinks}]
}

# Legalize the diodes that place_macro_diodes added since the last call, with every other placed cell held
proc legalize_macro_diodes {} {
    if {![info exists ::macro_diodes_new] || [llength $::macro_diodes_new] == 0} {
        return
    }
    set new [dict create]
    foreach inst $::macro_diodes_new {
        dict set new [$inst getName] 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set ::macro_diodes_new {}
}
