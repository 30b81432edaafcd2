source [file join $::env(FLOW_DIR) set_rc.tcl]

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, which arrives well before the registers. Their clock
# pins are taken off here and hung on the register tree after it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 920 "[$inst getName]/$pin has no clock net"
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
