# Guntur-FRC congestion map

source $::env(DESIGN_DIR)/setup.tcl
read_libraries
read_db [file join [stage_dir cts] $::env(DESIGN).odb]
set block [ord::get_db_block]

# Route globally with the routing stage's layers and adjustments
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion

# Write capacity and usage of every gcell on each signal layer
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set layers [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} {[ord::get_db_tech] findLayer $name}]
set channel [open $::env(CONGESTION_CSV) w]
puts $channel "x0_um,y0_um,x1_um,y1_um,[join [lmap layer $layers {set _ "[$layer getName]_capacity,[$layer getName]_usage"}] ,]"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set row [list [micron [lindex $xs $i]] [micron [lindex $ys $j]] [micron [lindex $xs $i+1]] [micron [lindex $ys $j+1]]]
        foreach layer $layers {
            lappend row [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]
        }
        puts $channel [join $row ,]
    }
}
close $channel
puts "wrote [expr {([llength $xs] - 1) * ([llength $ys] - 1)}] gcells to $::env(CONGESTION_CSV)"
