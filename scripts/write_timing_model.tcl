# Guntur-FRC timing model for one mode at one corner

# Load only this corner. With the slow corner loaded as well, the fast model took the slow corner's
# clock-to-output, which would hide hold misses at the top.
source $::env(FLOW_LIB)/flow.tcl
foreach lib $::env(MODEL_LIBERTY) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(MODEL_SPEF)
set ::clock_tree_built 1
read_constraints $::env(MODEL_SDC)

# Write the model
set name $::env(DESIGN)_$::env(MODEL_MODE)_$::env(MODEL_CORNER)
set path $::env(MODEL_LIB)
write_timing_model -library_name $name -cell_name $::env(DESIGN) $path

# Declare the supplies as supply pins. write_timing_model lists them as plain inputs, which a top would
# take for signals to drive.
set channel [open $path]
set text [read $channel]
close $channel
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "$path has no nominal voltage"
}
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set supply [$bterm getName]
    switch [$bterm getSigType] {
        POWER {set type primary_power; set level $voltage}
        GROUND {set type primary_ground; set level 0.0}
        default continue
    }
    set pattern [format {pin\("%s"\) \{[^{}]*\}} $supply]
    set group [format {pg_pin("%s") {%s      voltage_name : %s;%s      pg_type : %s;%s    }} \
        $supply \n $supply \n $type \n]
    if {[regsub $pattern $text $group text] != 1} {
        error "$path has no pin $supply to declare as a supply"
    }
    append maps "  voltage_map($supply, $level);\n"
}
if {![regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text]} {
    error "$path has no nominal voltage line"
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "views: $name written"
