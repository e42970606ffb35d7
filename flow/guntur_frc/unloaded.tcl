# Unloaded buffer removal

# Remove every buffer and delay cell whose output net has no load, up the tree.
# Moving reset pins to an earlier net of hresetn's tree can take every load of a buffer, and a net with only its
# driver has no route guide, on which the detailed router stops with DRT-0222.
proc remove_unloaded_buffers {} {
    set removed 0
    set nets [[ord::get_db_block] getNets]
    while {[llength $nets]} {
        set above {}
        foreach net $nets {
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
            if {[llength [$net getITerms]] > 1} continue
            lappend above [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
        set nets [lsort -unique $above]
    }
    puts "buffers and delay cells without a load removed: $removed"
    return $removed
}
