# SRAM clock pins onto the register tree
# Each macro gets a buffer of its own beside its clock pins, driven by the net that feeds the nearest leaf
# buffer of its clock's tree, so it arrives with the registers and stays behind the same clock gate.
# A leaf is a net that clocks a register. Nets whose only sinks besides tree buffers are clock gates are
# not leaves: the tree builder puts the gates on a short tree of their own under the root (its macro tree),
# which arrives well before the registers. The builder's delay buffers (delaybuf_*), which it sets into the
# trees to balance them against each other, are tree buffers, so the register tree behind them is searched.
set block [ord::get_db_block]
if {![info exists ::sram_clock_pins] || [llength $::sram_clock_pins] == 0} {
    utl::error FLW 921 "No SRAM clock pins were recorded before the tree was built"
}

proc tree_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && [regexp {^(clk|delaybuf)} [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {![string match ICG* [[$inst getMaster] getName]]} {
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_nets [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    if {[dict exists $macro_nets $inst_name]} {
        $iterm connect [dict get $macro_nets $inst_name]
        continue
    }

    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves [$block findNet $net_name]] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 922 "No leaf of $net_name reaches $inst_name/$pin"
    }

    set parent [[[$best getInst] findITerm A] getNet]
    set index [dict size $macro_nets]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set halo [ord::microns_to_dbu 2.5]
    $buffer setLocation [expr {$pin_x - $halo}] $pin_y
    $buffer setPlacementStatus PLACED
    dict set macro_nets $inst_name $net
    puts "SRAM clock: $inst_name/$pin on clknet_sram_$index, fed from [$parent getName]"
}
global_connect
