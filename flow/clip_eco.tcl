# Clipping-monitor ECO on release 1.0's routed database
# The netlist edit comes from flow/clip_patch.py. New cells are placed legally around the start cells, which stay
# where they are, the new scan flops join the nearest of the shortest chains, and the touched nets are routed
# again. Timing repair on the result is make eco's, with extracted parasitics.
# Inputs from the environment: ECO_INPUT (5_2_route.odb of the routed 1.0 block), ECO_EDIT (the edit in Tcl),
# ECO_CHAINS (scan_chains.txt of the block), ECO_OUTPUT, ECO_PLACED, ECO_REPORT, ECO_CHAINS_OUT.
# The edit, placement and routing need no timing, so no Liberty or constraints are read.
read_db $::env(ECO_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
proc eco_note {line} {
    global report
    puts $line
    puts $report $line
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Netlist edit
set new_cells {}
set new_registers {}
set touched_nets [dict create]
proc eco_touch {net} {
    global touched_nets
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched_nets [$net getName] $net
    }
}

# The database escapes brackets in names; the edit writes them plain
proc eco_odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_inst {name} {
    global block
    set inst [$block findInst [eco_odb_name $name]]
    if {$inst eq "NULL"} { utl::error FLW 940 "ECO: the database holds no cell $name" }
    return $inst
}

proc eco_net_of {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        new { set net [$block findNet $name] }
        pin { set net [[[eco_find_inst $name] findITerm $pin] getNet] }
        d { set net [[[eco_find_inst $name] findITerm D] getNet] }
        port {
            set bterm [$block findBTerm $name]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        }
        default { utl::error FLW 941 "ECO: unknown net reference $reference" }
    }
    if {$net eq "NULL"} { utl::error FLW 942 "ECO: no net for $reference" }
    return $net
}

proc eco_net {name} {
    global block
    odb::dbNet_create $block $name
}

proc eco_master {name} {
    global db
    set master [$db findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 943 "ECO: no cell $name in the libraries" }
    return $master
}

proc eco_cell {name master pins} {
    global block new_cells
    set inst [odb::dbInst_create $block [eco_master $master] $name]
    foreach {pin reference} $pins {
        set net [eco_net_of $reference]
        [$inst findITerm $pin] connect $net
        eco_touch $net
    }
    lappend new_cells $inst
}

proc eco_register {name master d_reference q_net} {
    global block new_cells new_registers
    set inst [odb::dbInst_create $block [eco_master $master] [eco_odb_name $name]]
    set d_net [eco_net_of $d_reference]
    [$inst findITerm D] connect $d_net
    [$inst findITerm QN] connect [$block findNet $q_net]
    eco_touch $d_net
    lappend new_cells $inst
    lappend new_registers $inst
}

set released_nets {}
proc eco_reconnect {name pin reference} {
    global released_nets
    set iterm [[eco_find_inst $name] findITerm $pin]
    eco_touch [$iterm getNet]
    lappend released_nets [$iterm getNet]
    $iterm disconnect
    set net [eco_net_of $reference]
    $iterm connect $net
    eco_touch $net
}

# A gate of another function in the same place, under the same name; pins go over as mapped (new old)
set reduced_cells {}
proc eco_reduce {name master mapping} {
    global block reduced_cells released_nets
    set inst [eco_find_inst $name]
    set old_width [[$inst getMaster] getWidth]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        eco_touch $net
        dict set nets [[$iterm getMTerm] getName] $net
    }
    set new_master [eco_master $master]
    if {[$new_master getWidth] > $old_width} {
        utl::error FLW 944 "ECO: $master is wider than the cell it replaces at $name"
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach {new_pin old_pin} $mapping {
        [$inst findITerm $new_pin] connect [dict get $nets $old_pin]
    }
    [$inst findITerm Y] connect [dict get $nets Y]
    set kept [lmap {new_pin old_pin} $mapping {set old_pin}]
    dict for {pin net} $nets {
        if {$pin ni $kept && $pin ne "Y"} { lappend released_nets $net }
    }
    lappend reduced_cells $name
}

source $::env(ECO_EDIT)
eco_note "ECO: [llength $new_registers] new registers, [expr {[llength $new_cells] - [llength $new_registers]}] new logic cells, [llength $reduced_cells] gates reduced ($reduced_cells)"

# Dead gates
# Only nets that lost a load in the edit are followed, since the clock tree's dummy loads drive nothing by design.
# A gate whose output then drives nothing is removed, and its inputs are followed in turn.
set removed {}
while {[llength $released_nets]} {
    set net [lindex $released_nets 0]
    set released_nets [lrange $released_nets 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads > 0 || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} { lappend released_nets $input }
        eco_touch $input
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}
eco_note "ECO: [llength $removed] dead gates removed $removed"

# Clock root of a clock net: the port or clock gate output met going up through buffers
proc eco_clock_root {net} {
    for {set step 0} {$step < 64} {incr step} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return [[$inst getMaster] getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Scan chains of the start database
set chains {}
set chain_clocks {}
set chain_file [open $::env(ECO_CHAINS)]
foreach line [split [read $chain_file] "\n"] {
    # Split, not read as a list, so that the escaped names stay as the database has them
    set fields [split [string trim $line] " "]
    if {![llength $fields]} continue
    lappend chain_clocks [lindex $fields 1]
    lappend chains [lrange $fields 3 end]
}
close $chain_file

# Placement
# Each new cell starts at the mean of the pins it connects, new cells' pins included after the first round.
set new_names [lmap inst $new_cells {$inst getName}]
proc eco_mean_location {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
            lassign [$other_inst getLocation] other_x other_y
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        set location [eco_mean_location $inst]
        if {[llength $location]} {
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} { utl::error FLW 945 "ECO: [$inst getName] connects to nothing placed" }
}

# Scan stitching and clocks
# A new flop joins the chain of the nearest flop on the ungated clock among the shortest chains of its domain, so
# that the chains stay within one flop of each other. Where that flop is within 10 um, the new one takes its clock
# leaf and scan enable net: the new link then sees no skew, and the link to the next flop has the skew of the one
# it replaces, which met hold. A first trial took the leaf of the nearest flop on any chain and left the link to
# the next flop 36 ps later on another leaf, 11.6 ps short of hold at FF. A chain flop farther away would bring a
# long clock wire, so the leaf then comes from the nearest flop on the ungated clock, and the long scan wire
# delays the links.
set ungated [dict create]
foreach chain $chains {
    foreach name $chain {
        set other [$block findInst $name]
        if {[eco_clock_root [[$other findITerm CLK] getNet]] eq "clk"} { dict set ungated $name 1 }
    }
}

proc eco_nearest {inst names} {
    global block
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 1e18
    foreach name $names {
        set other [$block findInst $name]
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

# Nearest position after a flop of one of the shortest chains: {distance chain position}
proc eco_chain_place {inst} {
    global block chains chain_clocks ungated
    lassign [$inst getLocation] x y
    set shortest 1e9
    for {set index 0} {$index < [llength $chains]} {incr index} {
        if {[lindex $chain_clocks $index] eq "clk"} {
            set shortest [expr {min($shortest, [llength [lindex $chains $index]])}]
        }
    }
    set best {}
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        if {[lindex $chain_clocks $index] ne "clk" || [llength $chain] != $shortest} continue
        # The last flop of a chain feeds scan_out, so a new flop goes after any other one
        for {set position 0} {$position < [llength $chain] - 1} {incr position} {
            if {![dict exists $ungated [lindex $chain $position]]} continue
            lassign [[$block findInst [lindex $chain $position]] getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $index $position]
            }
        }
    }
    return $best
}

# The pin on the previous flop's output net where the scan path to the next flop begins
# Hold repair may have put buffers on the path. The new flop goes in ahead of them, so that the path to the next
# flop keeps them.
proc eco_scan_entry {previous next} {
    set link [[$previous findITerm QN] getNet]
    set pin [$next findITerm SI]
    for {set step 0} {$step < 32} {incr step} {
        set net [$pin getNet]
        if {$net eq $link} { return $pin }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
        set pin [[$driver getInst] findITerm A]
    }
    utl::error FLW 947 "ECO: no buffered scan path from [$previous getName] to [$next getName]"
}

# The flop nearest to its chain goes first
set waiting $new_registers
while {[llength $waiting]} {
    set choice {}
    foreach inst $waiting {
        set place [eco_chain_place $inst]
        if {![llength $place]} { utl::error FLW 946 "ECO: no chain flop on clk for [$inst getName]" }
        if {![llength $choice] || [lindex $place 0] < [lindex $choice 1 0]} {
            set choice [list $inst $place]
        }
    }
    lassign $choice inst place
    set waiting [lsearch -all -inline -not -exact $waiting $inst]
    lassign $place distance index position
    set chain [lindex $chains $index]
    set previous [$block findInst [lindex $chain $position]]
    set next [$block findInst [lindex $chain [expr {$position + 1}]]]
    set link [[$previous findITerm QN] getNet]
    set entry [eco_scan_entry $previous $next]
    set clock_source $previous
    if {$distance > [ord::microns_to_dbu 10.0]} {
        set clock_source [eco_nearest $inst [dict keys $ungated]]
    }
    foreach pin {CLK SE} {
        set net [[$clock_source findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        eco_touch $net
    }
    [$inst findITerm SI] connect $link
    eco_touch [$entry getNet]
    $entry disconnect
    $entry connect [[$inst findITerm QN] getNet]
    eco_touch $link
    lset chains $index [linsert $chain [expr {$position + 1}] [$inst getName]]
    eco_note [format "ECO: %s on chain %d after %s (%.1f um away), clock leaf %s of %s" [$inst getName] $index \
        [$previous getName] [ord::dbu_to_microns $distance] [[[$inst findITerm CLK] getNet] getName] \
        [$clock_source getName]]
}
set chain_file [open $::env(ECO_CHAINS_OUT) w]
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    puts $chain_file "$index [lindex $chain_clocks $index] [llength $chain] [join $chain]"
}
close $chain_file

# Legal places for the new cells alone
foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_names && [$inst isPlaced]} {
        $inst setPlacementStatus FIRM
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 0]
    } elseif {$name in $reduced_cells} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
global_connect

# Nets to route again
# Signal nets of the new and reduced cells, of the pins reconnected, and of untouched cells beside a new one:
# the router can stop with DRT-1231 on a pin whose access a new neighbour took.
set margin [ord::microns_to_dbu 1.0]
foreach inst $new_cells {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE"} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin || \
            [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} continue
        foreach iterm [$other getITerms] { eco_touch [$iterm getNet] }
    }
}
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
eco_note "ECO: [dict size $touched_nets] nets rerouted"
global_route -end_incremental
write_db $::env(ECO_PLACED)
close $report

if {[catch {detailed_route -droute_end_iter 8 -verbose 1 \
                -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt} message]} {
    utl::error FLW 948 "ECO routing stopped: $message"
}
write_db $::env(ECO_OUTPUT)
