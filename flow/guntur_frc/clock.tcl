# Guntur-FRC clock trees

source $::env(DESIGN_DIR)/setup.tcl
source $::env(DESIGN_DIR)/repair.tcl
source $::env(DESIGN_DIR)/clock_detours.tcl
set stage cts
start_checks $stage
load_stage place
set block [ord::get_db_block]

# Stop the clocks at the enables of the glitch-free muxes.
# Each enable comes from a falling-edge flop on the mux's own input, so the timer would carry that clock (and the test
# clock, in the merged constraints) through the flop into the whole tree half a period late, and hold repair would then
# pad every path behind the muxes.
set mux_gates [get_cells {*.u_and0 *.u_and1}]
set_disable_timing -from B -to X $mux_gates
puts "clock enables cut at [llength $mux_gates] mux gates"
set_routing_layers -signal $signal_layers -clock $clock_layers

# Stitch the scan chains
source $::env(DESIGN_DIR)/scan.tcl

# Buffer each scan input at its port, since the chains were stitched after the other ports were buffered
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set box [$bterm getBBox]
    set buffer "[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]_buffer"
    insert_buffer -buffer_cell sg13g2_buf_2 -net [[$bterm getNet] getName] -buffer_name $buffer -net_name ${buffer}_in \
        -location [list [expr {[micron [$box xMax]] + 10.0}] [micron [$box yMin]]]
}

# Legalize the lockup latches and buffer scan_en
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

# Hold the clock muxes beside the west clock pins.
# The tree builder otherwise moves each root driver to the centre of its sinks, which put the core test mux 1.7 mm
# from its pin and cost 1 ns of insertion delay ahead of the tree.
foreach inst [$block getInsts] {
    if {[regexp {^u_clock_reset\.u_\w+_mux\.u_(mux|and0|and1|or)$} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Take the SRAM clock pins off the trees while they are built.
# The tree builder clusters each SRAM with clock gates on its macro tree, and the latency balancer then pads that
# cluster for the gates' subtrees, which an SRAM does not have. In release 1.5 that put 18 delay buffers ahead of each
# staging bank, whose clock came 1.45 ns after its read-capture flops' (setup -0.39 ns at those flops).
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}
puts "SRAM clock pins held off the trees: [llength $sram_clock_pins]"

# Build the trees.
# The kit's fanout limit of 8 holds on clock nets too, so leaves are clustered by eight. Repeaters on the upper levels
# are 300 um apart and no buffer is weaker than sg13g2_buf_8, to keep the number of stages and so the insertion delay down.
# The core tree's clock gates and SRAMs form a tree of their own, which is clustered by eight within 100 um. Its
# default clusters spanned 1.6 mm, and the delay buffers that balanced it against the registers added 0.6 ns.
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 100 \
    -distance_between_buffers 300 \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr none
report_to $stage cts.rpt {report_cts}
hang_far_clock_sinks

# Take the latency balancer's delay buffers off the glitch-free muxes' own flops.
# The tree builder takes each mux AND gate for a clock gate and delays the select flops ahead of it by the latency of
# the whole tree behind it. In route-7 that was 26 buffers (2.9 ns) on each vo input, so at the slow corner the vo_hd
# enable changed 0.24 ns after the clock had risen at the gate, and every switch from HD to SD gave a 0.32 ns pulse.
# The mux flops time only against each other, so they need no balancing.
set mux_delays [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_clock_reset\.u_(cap|vo)_mux\.} [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$cell getMaster] getName]]} break
        if {[string match delaybuf_* [$cell getName]]} {
            dict set mux_delays [$cell getName] 1
        }
        set net [[$cell findITerm A] getNet]
    }
}
puts "glitch-free mux flops: [dict size $mux_delays] delay buffers to remove"
# Pass the cells one by one, because remove_buffers given no cell removes every buffer in the design
if {[dict size $mux_delays] > 0} {
    remove_buffers {*}[get_cells [dict keys $mux_delays]]
}

# Hang each SRAM clock pin on the leaf of the flops on its own port.
# Those are the flops that capture its read data, or else the flops that drive its inputs. A leaf with room takes the
# pin itself. A full leaf drives a new buffer beside the pin instead, which also takes over one of those flops, so that
# no leaf exceeds the fanout limit of 8.
set sram_buffers 0
foreach sram_pin $sram_clock_pins {
    set sram [$sram_pin getInst]
    set port [string index [[$sram_pin getMTerm] getName] 0]
    set captures {}
    set drivers {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match ${port}_* [[$iterm getMTerm] getName]]} continue
        if {[$iterm isOutputSignal]} {
            foreach term [$net getITerms] {
                set flop [$term getInst]
                if {$flop ne $sram && [regexp {^sg13g2_s?df} [[$flop getMaster] getName]] &&
                        [[$term getMTerm] getName] eq "D"} {
                    lappend captures $flop
                }
            }
            continue
        }

        # Look through the placement's buffers for the flop that drives an input
        set driver [$net getFirstOutput]
        while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            set input [[[$driver getInst] findITerm A] getNet]
            set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
        }
        if {$driver ne "NULL" && [regexp {^sg13g2_s?df} [[[$driver getInst] getMaster] getName]] &&
                [[$driver getMTerm] getName] eq "Q"} {
            lappend drivers [$driver getInst]
        }
    }
    set flops $captures
    if {[llength $flops] == 0} {
        set flops $drivers
    }
    if {[llength $flops] == 0} {
        error "[$sram getName] [[$sram_pin getMTerm] getName]: no flop reads or drives its port"
    }

    # Take the leaf that clocks most of those flops
    set leaves [dict create]
    foreach flop $flops {
        dict incr leaves [[[$flop findITerm CLK] getNet] getName]
    }
    set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set leaf [$block findNet $leaf_name]
    set loads [llength [lsearch -all [lmap term [$leaf getITerms] {$term isOutputSignal}] 0]]
    if {$loads < 8} {
        $sram_pin connect $leaf
        puts "SRAM clock [$sram getName] [[$sram_pin getMTerm] getName] on $leaf_name ($loads loads)"
        continue
    }
    set moved ""
    foreach flop $flops {
        if {[[[$flop findITerm CLK] getNet] getName] eq $leaf_name} {
            set moved $flop
            break
        }
    }
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    lassign [beside_macro_pin $sram_pin $master] x y
    set name "clkbuf_sram_$sram_buffers"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $leaf
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    $sram_pin connect $output
    [$moved findITerm CLK] disconnect
    [$moved findITerm CLK] connect $output
    puts "SRAM clock [$sram getName] [[$sram_pin getMTerm] getName] on $name, from $leaf_name with [$moved getName]"
    incr sram_buffers
}
puts "SRAM clock pins hung on leaves: [llength $sram_clock_pins], $sram_buffers through a buffer of their own"

# Keep each clock net on one side of every macro row (clock_detours.tcl)
regroup_clock_loads_by_band 400

# Drive each tree from its mux through a buffered trunk.
# The tree builder leaves the mux to drive the wire to the tree's first buffers, up to 1.7 mm away, which took 1.1 ns
# in the second routed run. A trunk of sg13g2_buf_16 every 250 um runs from beside the mux to those buffers, along the
# corridor and then east along the macro channel nearest to them, because no cell can sit on a macro. It goes in once
# the tree is built, because the tree's latency balancing padded a buffer added before with hundreds of delay buffers.
# The trunk takes no non-default rule, because the detailed router reworks the wires of such nets whenever it routes
# the design again, which moves hold by up to 0.18 ns and can leave them open.
package require json
set trunk_spacing 250.0
set floorplan [json::json2dict [read_file [file join [stage_dir floorplan] floorplan.json]]]
set channel_ys {}
foreach region {staging_channel queue_channel} {
    lassign [dict get $floorplan regions $region] x0 y0 x1 y1
    lappend channel_ys [expr {($y0 + $y1) / 2.0}]
}
set root_muxes {}
foreach inst [$block getInsts] {
    if {[regexp {^u_clock_reset\.u_(core_test|reg_test|cap|vo)_mux\.u_(mux|or)$} [$inst getName]]} {
        lappend root_muxes $inst
    }
}
foreach mux $root_muxes {
    set net [[$mux findITerm X] getNet]
    lassign [$mux getLocation] mux_x mux_y
    set mux_x [micron $mux_x]
    set mux_y [micron $mux_y]

    # Aim at the centre of the net's loads
    set load_x 0.0
    set load_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set load_x [expr {$load_x + [micron $x]}]
        set load_y [expr {$load_y + [micron $y]}]
        incr loads
    }
    set load_x [expr {$load_x / $loads}]
    set load_y [expr {$load_y / $loads}]

    # Run north or south to the channel nearest the loads, east along it, then to the loads
    set channel_y $mux_y
    if {abs($load_x - $mux_x) > $trunk_spacing} {
        foreach y $channel_ys {
            if {$channel_y == $mux_y || abs($y - $load_y) < abs($channel_y - $load_y)} {
                set channel_y $y
            }
        }
    }
    set legs [list $mux_x $mux_y $mux_x $channel_y $mux_x $channel_y $load_x $channel_y $load_x $channel_y $load_x $load_y]
    set length [expr {abs($channel_y - $mux_y) + abs($load_x - $mux_x) + abs($load_y - $channel_y)}]
    set stages [expr {max(1, int(ceil($length / $trunk_spacing)))}]

    # Insert from the far end back to the mux, each buffer taking over the loads of the one after it
    for {set stage_index [expr {$stages - 1}]} {$stage_index >= 0} {incr stage_index -1} {
        set along [expr {$stage_index * $length / $stages}]
        set position [list $load_x $load_y]
        foreach {ax ay bx by} $legs {
            set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
            if {$along <= $leg} {
                set fraction [expr {$leg > 0 ? $along / $leg : 0.0}]
                set position [list [expr {$ax + $fraction * ($bx - $ax)}] [expr {$ay + $fraction * ($by - $ay)}]]
                break
            }
            set along [expr {$along - $leg}]
        }
        if {$stage_index == 0} {
            set position [list $mux_x [expr {$mux_y + 3.78}]]
        }
        set buffer "clock_trunk_[regsub -all {[^A-Za-z0-9]+} [$mux getName] _]_$stage_index"
        insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -buffer_name $buffer -net_name ${buffer}_in \
            -location $position
        set net [[$mux findITerm X] getNet]
    }
    puts [format "trunk of %s: %d buffers over %.0f um to %d loads at (%.0f, %.0f)" [$mux getName] $stages $length \
        $loads $load_x $load_y]
}
detailed_placement

# Read the constraints again with the tree built, so that port delays count from the mean clock arrival
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

# Group the register and SRAM clock pins by tree
array unset clock_roots
set tree_sinks [dict create]
foreach pin [get_pins -hierarchical {*/CLK */A_CLK */B_CLK}] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]] || [$iterm getNet] eq "NULL"} continue
    set root [clock_root [$iterm getNet]]
    if {[dict exists $trees $root]} {
        dict lappend tree_sinks $root $pin
    }
}

# Hold the test muxes and the glitch-free muxes as in the hd mode, so that the functional HD clocks are measured alone
proc hold_hd_clocks {held} {
    set mode_pins [list [get_ports test_mode]]
    foreach gate $::mux_gates {
        lappend mode_pins [get_pins -of_objects $gate -filter "name == B"]
    }
    foreach pin $mode_pins {
        if {$held} {
            set_case_analysis [expr {[string match *u_and0/B [get_full_name $pin]] ? 1 : 0}] $pin
        } else {
            unset_case_analysis $pin
        }
    }
}

proc report_latencies {title} {
    puts "insertion delay, $title:"
    dict for {root pins} $::tree_sinks {
        puts [format "  %-40s %6d sinks, mean %.3f, min %.3f, max %.3f ns" $root [llength $pins] {*}[tree_latency $pins]]
    }
}
hold_hd_clocks 1
report_latencies "as built"

# Bring every tree to one insertion delay.
# In shift the test clock drives all four trees at once, so any difference between their delays turns into hold
# repair on every crossing. The trees are padded at their roots, behind the muxes, up to the slowest tree or the
# target, whichever is later. A delay cell adds about 0.75 ns at the slow corner and a buffer about 0.1 ns.
# The goal is not capped at the insertion limit. Release 1.1 capped it at 2.5 ns while the core tree stood at 3.6 ns,
# In shift a configuration crossing's register-side flops were then clocked 0.68 ns before its core-side flops at the
# fast corner, and hold repair put three delay cells on such a bit at this stage and seven after routing (5,112 delay
# cells in the routed design), which cost setup on the paths that share them.
set goal 2.3
dict for {root pins} $tree_sinks {
    set goal [expr {max($goal, [lindex [tree_latency $pins] 0])}]
}
puts [format "insertion goal %.3f ns" $goal]
dict for {root pins} $tree_sinks {
    set root_inst [$block findInst $root]
    if {$root_inst eq "NULL"} continue
    set root_net ""
    foreach iterm [$root_inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set root_net [[$iterm getNet] getName]
        }
    }
    lassign [$root_inst getLocation] x y
    set mean [lindex [tree_latency $pins] 0]
    set step 0.0
    for {set pad 0} {$pad < 12 && $goal - $mean > max(0.03, $step / 2)} {incr pad} {
        set cell [expr {$goal - $mean > 0.8 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
        set name "clock_pad_[regsub -all {[^A-Za-z0-9]+} $root _]_$pad"
        insert_buffer -buffer_cell $cell -net $root_net -buffer_name $name -net_name ${name}_in \
            -location [list [micron $x] [micron $y]]
        estimate_parasitics -placement
        set before $mean
        set mean [lindex [tree_latency $pins] 0]
        set step [expr {$mean - $before}]
        puts [format "pad %s with %s: mean %.3f ns" $root $cell $mean]
    }
}
detailed_placement
estimate_parasitics -placement
report_latencies "padded"
hold_hd_clocks 0

# Repair setup, then hold with a margin at the fast corner
repair_timing -setup -verbose
remove_buffer_chains
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
optimize_mirroring
set failed [catch {check_placement -verbose -report_file_name [file join [stage_dir $stage] placement.rpt]} message]
record_check $stage legal_placement [expr {!$failed}] [expr {$failed ? $message : "check_placement clean"}]

save_stage $stage

# Report insertion delay and slack per clock
estimate_parasitics -placement
hold_hd_clocks 1
report_latencies "after repair"
hold_hd_clocks 0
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
