# Guntur-FRC layout views

source $::env(DESIGN_DIR)/setup.tcl
set stage finish
start_checks $stage
read_libraries
read_db [file join [stage_dir antenna] $::env(DESIGN).odb]
set out [stage_dir $stage]

# Write the final database, DEF and netlist
write_db [file join $out $::env(DESIGN).odb]
write_def [file join $out $::env(DESIGN).def]
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fillers [file join $out $::env(DESIGN).v]

# Count what the netlist holds
set cells 0
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
        incr fill
    } else {
        incr cells
    }
}
record_check $stage views 1 "$cells cells and $fill fill cells written"

# Write the abstract for the chip top
write_abstract_lef -bloat_occupied_layers [file join $out $::env(DESIGN).lef]

# Extract parasitics for the hand-off and the netlist simulations
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef [file join $out $::env(DESIGN).spef]
