# Guntur-FRC synthesis

yosys -import
set out $::env(BUILD_DIR)/synth
set slow_lib $::env(STDCELL_SLOW_LIB)

# Read kit cells and SRAM views as black boxes
read_liberty -lib $slow_lib
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty -lib $lib
}

# Elaborate the RTL
read_slang --top guntur_frc {*}$::env(RTL_FILES)
hierarchy -check -top guntur_frc

# Drop the RTL's assertions, which would reach the netlist as $check cells that no tool after synthesis knows
chformal -remove

# Map generic logic, flat
synth -top guntur_frc -flatten
opt_clean -purge

# Map flops and logic to the slow corner
set dont_use {-dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2 -dont_use *IOPad*}
dfflibmap -liberty $slow_lib {*}$dont_use
opt
abc -liberty $slow_lib {*}$dont_use -D $::env(ABC_PERIOD_PS)
opt_clean -purge

# Tie constants and split buses
# Resolve undefined bits before tying, or setundef leaves constants that no tie cell drives.
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Name cells after the nets they drive, so that flops keep their hierarchy for later queries
autoname

# Report cells by type with their area
tee -o $out/synth_cells.rpt stat -liberty $slow_lib {*}[concat {*}[lmap lib $::env(SRAM_SLOW_LIBS) {list -liberty $lib}]]

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
