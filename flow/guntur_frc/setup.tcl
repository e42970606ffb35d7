# Guntur-FRC setup

source $::env(FLOW_LIB)/flow.tcl
set_thread_count $::env(NUM_THREADS)

# Technology, cells and SRAM macros
set tech_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set cell_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
set sram_lefs [lmap macro $::env(SRAM_MACROS) {file join $::env(SRAM_DIR) lef $macro.lef}]

# Liberty by corner, slow for setup and fast for hold
set corner_libs [dict create \
    slow [list $::env(STDCELL_SLOW_LIB) {*}$::env(SRAM_SLOW_LIBS)] \
    fast [list $::env(STDCELL_FAST_LIB) {*}$::env(SRAM_FAST_LIBS)]]

# Layer and via RC, the platform's with the sign-off's Metal2 to Metal5 capacitance and via resistance
set rc_script $::env(DESIGN_DIR)/rc.tcl

# Merged constraints for place and route
set sdc_file $::env(SDC)

# Signal and clock layers
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
