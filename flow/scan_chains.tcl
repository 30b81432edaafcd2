# Scan chains stitched in placement order
set db [ord::get_db]
set block [ord::get_db_block]

# Clock domain of every scan flop
# There is no clock tree yet, so a CLK net is driven by a clock port or by an ICG output.
set net_clock [dict create]
set domain_flops [dict create clk {} axi_clk {}]
set flop_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    # Spare flops stay out of the chains
    if {[string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set trace {}
    set clock ""
    while {$net ne "NULL" && $clock eq ""} {
        if {[dict exists $net_clock [$net getName]]} {
            set clock [dict get $net_clock [$net getName]]
            break
        }
        lappend trace [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {clk axi_clk}} { set clock [$bterm getName] }
        }
        if {$clock ne ""} break
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
                set next [[[$iterm getInst] findITerm CLK] getNet]
            }
        }
        set net $next
    }
    foreach name $trace { dict set net_clock $name $clock }
    if {$clock eq ""} {
        utl::error FLW 930 "[$inst getName] is clocked by neither clk nor axi_clk"
    }
    dict lappend domain_flops $clock $inst
    dict set flop_clock [$inst getName] $clock
}

# Reset synchronizers
# The first stage is the flop whose D is rst_n or axi_rst_n, straight or through its port buffer. The second
# stage is the flop whose D is the first stage's QN, straight or through one inverter or buffer.
proc scan_loads {net master_pattern pin} {
    set loads {}
    if {$net eq "NULL"} { return $loads }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match $master_pattern [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
            lappend loads $inst
        }
    }
    return $loads
}

proc scan_fanout_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
    }
    return $nets
}

set first_stages [dict create]
set second_stage_of [dict create]
foreach port {rst_n axi_rst_n} {
    set reset_net [[$block findBTerm $port] getNet]
    foreach net [scan_fanout_nets $reset_net] {
        foreach first [scan_loads $net SDFH* D] {
            set seconds {}
            foreach stage_net [scan_fanout_nets [[$first findITerm QN] getNet]] {
                lappend seconds {*}[scan_loads $stage_net SDFH* D]
            }
            if {[llength $seconds] != 1} {
                utl::error FLW 931 "Reset synchronizer stage [$first getName] drives [llength $seconds] flops, expected 1"
            }
            set second [lindex $seconds 0]
            if {[dict get $flop_clock [$second getName]] ne [dict get $flop_clock [$first getName]]} {
                utl::error FLW 932 "Reset synchronizer [$first getName] crosses clock domains"
            }
            dict set first_stages [$first getName] $first
            dict set second_stage_of [$second getName] $first
        }
    }
}
if {[dict size $first_stages] != 2} {
    utl::error FLW 933 "Found [dict size $first_stages] reset synchronizers, expected 2: [dict keys $first_stages]"
}

# Serpentine order
# Columns run bottom to top and back, so a chain piece spans the core height and returns to the south edge
# every second column. The column width is the one that minimizes the length per flop for evenly spread
# flops, where the zigzag across a column (width / 3) meets the step along it (area / count / width).
set core [$block getCoreArea]
set flop_count [expr {[llength [dict get $domain_flops clk]] + [llength [dict get $domain_flops axi_clk]]}]
set column_width [expr {int(sqrt(3.0 * [$core dx] * [$core dy] / $flop_count))}]

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain pieces
# A synchronizer's two stages travel as one item, so no cut falls between them. When a cut would, the
# single flop after the pair is taken first and the pair opens the next piece.
set chain_items [dict create]
set chain_clock [dict create]
foreach {clock first_chain chain_count} {clk 0 7 axi_clk 7 1} {
    set keyed {}
    foreach inst [dict get $domain_flops $clock] {
        if {[dict exists $first_stages [$inst getName]]} continue
        if {[dict exists $second_stage_of [$inst getName]]} {
            set item [list [dict get $second_stage_of [$inst getName]] $inst]
        } else {
            set item [list $inst]
        }
        lassign [scan_center $inst] x y
        set column [expr {($x - [$core xMin]) / $column_width}]
        set along [expr {$column % 2 ? [$core yMax] - $y : $y - [$core yMin]}]
        lappend keyed [list [expr {wide($column) * 100000000 + $along}] $item]
    }
    set items [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

    set total [llength [dict get $domain_flops $clock]]
    set next 0
    set pending {}
    for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
        set remaining_chains [expr {$first_chain + $chain_count - $chain}]
        set size [expr {($total + $remaining_chains - 1) / $remaining_chains}]
        set queue $pending
        set pending {}
        set piece {}
        set filled 0
        while {$filled < $size} {
            if {[llength $queue]} {
                set item [lindex $queue 0]
                set queue [lrange $queue 1 end]
            } elseif {$next < [llength $items]} {
                set item [lindex $items $next]
                incr next
            } else {
                break
            }
            if {[llength $item] == 2 && $filled == $size - 1 && $remaining_chains > 1} {
                lappend pending $item
                continue
            }
            lappend piece $item
            incr filled [llength $item]
        }
        lappend pending {*}$queue
        incr total -$filled
        dict set chain_items $chain $piece
        dict set chain_clock $chain $clock
    }
    if {$next < [llength $items] || [llength $pending]} {
        utl::error FLW 934 "$clock scan flops left over after cutting the chains"
    }
}

# Chain direction
# Each piece starts at the end nearer its scan_in pin. Reversing a piece keeps every pair in order.
proc scan_pin_center {block name} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains [dict create]
dict for {chain piece} $chain_items {
    lassign [scan_pin_center $block "scan_in\[$chain\]"] pin_x pin_y
    lassign [scan_center [lindex $piece 0 end]] head_x head_y
    lassign [scan_center [lindex $piece end end]] tail_x tail_y
    if {abs($tail_x - $pin_x) + abs($tail_y - $pin_y) < abs($head_x - $pin_x) + abs($head_y - $pin_y)} {
        set piece [lreverse $piece]
    }
    dict set chains $chain [concat {*}$piece]
}

# Stitching
# A new cell is placed on the core edge next to its pin, and detailed placement legalizes it there. The AND
# gate takes its enable from the flops' own SE net, which is scan_en before the port buffer goes in.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]

proc scan_place_at_pin {block inst pin_name} {
    set core [$block getCoreArea]
    set box [[$block findBTerm $pin_name] getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max(([$box xMin] + [$box xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
    $inst setLocation $x [$core yMin]
    $inst setPlacementStatus PLACED
}

set chain_file [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
dict for {chain flops} $chains {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $buffered
    scan_place_at_pin $block $buffer "scan_in\[$chain\]"

    set previous $buffered
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_chain_${chain}_[$flop getId]]
            [$flop findITerm QN] connect $previous
        }
    }

    # Former scan_out driver
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set others {}
    foreach iterm [$out_net getITerms] {
        if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} { lappend others $iterm }
    }
    if {[llength $others] == 0 && [llength [$out_net getBTerms]] == 1} {
        foreach iterm [$out_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    } else {
        $out_port disconnect
        set out_net [odb::dbNet_create $block scan_out_driven_$chain]
        $out_port connect $out_net
    }

    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[[lindex $flops 0] findITerm SE] getNet]
    [$gate findITerm Y] connect $gated
    scan_place_at_pin $block $gate "scan_out\[$chain\]"
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$out_buffer findITerm A] connect $gated
    [$out_buffer findITerm Y] connect $out_net
    scan_place_at_pin $block $out_buffer "scan_out\[$chain\]"

    set clock [dict get $chain_clock $chain]
    set first [lindex $flops 0]
    set last [lindex $flops end]
    puts [format "Scan chain %d: %-7s %5d flops, first %s, last %s" $chain $clock [llength $flops] \
        [$first getName] [$last getName]]
    puts $chain_file "$chain $clock [llength $flops] [join [lmap flop $flops {$flop getName}]]"
}
close $chain_file

global_connect

# Leftover self loops
set looped {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        lappend looped [$inst getName]
    }
}
if {[llength $looped]} {
    utl::error FLW 935 "[llength $looped] scan flops still take SI from their own QN: [lrange $looped 0 4]"
}
