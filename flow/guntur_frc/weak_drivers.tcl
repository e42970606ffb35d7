# Weak driver buffering

# Drive the slow nets on paths short of the slack limit through a buffer beside their driver.
# Many of the kit's gates come in one drive strength only, so the setup repair cannot size them up, and its rebuffering
# left an o21ai_1 of the prefetch grant decode driving 117 fF at 1.75 ns of slew on release 1.6's extraction (1.39 ns of
# delay on the worst path, -0.589 ns). A buffer beside such a driver takes the whole net.
# List the output pins over the slew limit along every path short of the slack limit, by name with pin and slew
proc weak_drivers {slack_limit slew_limit} {
    set drivers [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $slack_limit] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $slew_limit} {
                dict set drivers [get_full_name $pin] [list $pin $slew]
            }
        }
    }
    return $drivers
}

proc buffer_weak_drivers {slack_limit slew_limit buffer_cell} {
    set drivers [weak_drivers $slack_limit $slew_limit]

    # Put a buffer beside each driver for all of its loads
    set buffered 0
    dict for {name entry} $drivers {
        lassign $entry pin slew
        set net [get_nets -of_objects $pin]
        set db_net [[sta::sta_to_db_pin $pin] getNet]
        if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} continue
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0} continue
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        set buffer "weak_driver_buffer_$buffered"
        insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads -buffer_name $buffer \
            -net_name ${buffer}_net -location [list [micron $x] [micron $y]]
        puts [format "weak drivers: %s at %.3f ns of slew, %d loads, buffered" $name $slew [llength $loads]]
        incr buffered
    }
    puts "weak drivers: $buffered nets buffered"
    return $buffered
}
