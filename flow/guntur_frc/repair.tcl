# Guntur-FRC repair helpers

# Remove the chains of single-load rebuffer cells that repair_timing strings along a path.
# In the ECO stage of release 1.1's routed database, 33 sg13g2_buf_2 in a row (about 4 ns) sat on the worst setup path,
# into a prefetch page register. A chain is a run of rebuffer cells in which each one drives only the next, and only
# chains of min_length cells or more are removed. remove_buffers is given the cells by name, because without cells it
# removes every buffer in the design, the clock trees too.
proc remove_buffer_chains {{min_length 4}} {
    set block [ord::get_db_block]
    set next [dict create]
    set has_previous [dict create]
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads [lmap iterm [[$output getNet] getITerms] {
            expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}
        }]
        if {[llength $loads] == 1 && [llength [[$output getNet] getBTerms]] == 0 &&
                [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set next [$inst getName] [[lindex $loads 0] getName]
            dict set has_previous [[lindex $loads 0] getName] 1
        }
    }

    # Walk each chain from its head
    set doomed {}
    set chains 0
    dict for {head follower} $next {
        if {[dict exists $has_previous $head]} continue
        set chain [list $head]
        set name $head
        while {[dict exists $next $name]} {
            set name [dict get $next $name]
            lappend chain $name
        }
        if {[llength $chain] >= $min_length} {
            lappend doomed {*}$chain
            incr chains
        }
    }
    puts "rebuffer chains of $min_length or more: $chains, [llength $doomed] cells removed"
    if {[llength $doomed] > 0} {
        remove_buffers {*}[get_cells $doomed]
    }
    return [llength $doomed]
}

# Give the mean, least and greatest clock arrival over a set of clock pins
proc tree_latency {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival < 1e10} {
            lappend values $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
