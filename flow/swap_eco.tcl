# Swap status ECO on release 2.0's routed database, in metal only
# STATUS.swapped is set from the copy condition itself. The register coef_bank.swapped held that condition for one
# cycle, so its functional loads move to an inverter of its D net: they see the same value one edge earlier. The
# inverter is a spare of the nearest group. The register stays in place and in its scan chain, where its D net
# keeps the copy condition observable, and no cell is added, moved or removed.
# Inputs from the environment: ECO_INPUT (5_2_route.odb of release 2.0), ECO_OUTPUT, ECO_PLACED, ECO_REPORT,
# ECO_SPARES (the file that lists the spare cells taken).
read_db $::env(ECO_INPUT)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
proc eco_note {line} {
    global report
    puts $line
    puts $report $line
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The register
set registers {}
foreach inst [$block getInsts] {
    if {[string match {coef_bank.swapped*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend registers $inst
    }
}
if {[llength $registers] != 1} {
    utl::error FLW 970 "Swap ECO: [llength $registers] registers named coef_bank.swapped*"
}
set register [lindex $registers 0]
set d_net [[$register findITerm D] getNet]
set q_net [[$register findITerm QN] getNet]
set d_driver [eco_driver $d_net]
if {$d_driver eq "NULL"} {
    utl::error FLW 971 "Swap ECO: the D net of [$register getName] has no driver"
}

# Loads of QN
# Hold repair may have put buffers between QN and the next flop's SI. A load that reaches only scan inputs through
# buffers belongs to the chain and stays; every other load is functional and moves.
proc eco_scan_only {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
        return [expr {[[$iterm getMTerm] getName] eq "SI"}]
    }
    if {![regexp {^(BUF|HB)} $master]} { return 0 }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {$load eq $output} continue
            if {![eco_scan_only $load]} { return 0 }
        }
    }
    return 1
}
set functional {}
set scan {}
foreach iterm [$q_net getITerms] {
    if {$iterm eq [$register findITerm QN]} continue
    if {[eco_scan_only $iterm]} {
        lappend scan $iterm
    } else {
        lappend functional $iterm
    }
}
if {[llength [$q_net getBTerms]] || ![llength $functional] || [llength $scan] != 1} {
    utl::error FLW 972 "Swap ECO: QN of [$register getName] has [llength $functional] functional loads, [llength $scan] scan loads and [llength [$q_net getBTerms]] ports"
}

# Spare inverter
# The path runs from the D net's driver through the inverter to the loads, so the spare with the shortest
# detour between the two is taken.
proc eco_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
lassign [[$d_driver getInst] getLocation] driver_x driver_y
lassign [eco_centre $functional] load_x load_y
set spare NULL
set best 1e18
foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d+_inv_\d+$} [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set detour [expr {abs($x - $driver_x) + abs($y - $driver_y) + abs($x - $load_x) + abs($y - $load_y)}]
    if {$detour < $best} {
        set spare $inst
        set best $detour
    }
}
if {$spare eq "NULL"} {
    utl::error FLW 973 "Swap ECO: no unused spare inverter"
}
set direct [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
eco_note [format "Swap ECO: %s, D net %s (driver %s), QN net %s: %d functional loads, scan link %s/%s" \
    [$register getName] [$d_net getName] [[$d_driver getInst] getName] [$q_net getName] [llength $functional] \
    [[[lindex $scan 0] getInst] getName] [[[lindex $scan 0] getMTerm] getName]]
eco_note [format "Swap ECO: spare %s at (%.2f, %.2f) um, path %.1f um against %.1f um direct" [$spare getName] \
    [ord::dbu_to_microns [lindex [$spare getLocation] 0]] [ord::dbu_to_microns [lindex [$spare getLocation] 1]] \
    [ord::dbu_to_microns [expr {round($best)}]] [ord::dbu_to_microns [expr {round($direct)}]]]

global_route -start_incremental

# Netlist edit
# Spares are dont_touch, which bars the edit too, so the inverter is released for it and held again after.
$spare setDoNotTouch 0
set input [$spare findITerm A]
set tie_net [$input getNet]
$input disconnect
$input connect $d_net
set status_net [odb::dbNet_create $block swap_eco_status]
[$spare findITerm Y] connect $status_net
foreach iterm $functional {
    eco_note "Swap ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$q_net getName] to swap_eco_status"
    $iterm disconnect
    $iterm connect $status_net
}
$spare setDoNotTouch 1
set spares_file [open $::env(ECO_SPARES) w]
puts $spares_file [$spare getName]
close $spares_file

# Nets to route again
set touched [list $d_net $q_net $status_net]
if {$tie_net ne "NULL"} { lappend touched $tie_net }
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
eco_note "Swap ECO: [llength $touched] nets rerouted: [lmap net $touched {$net getName}]"
global_route -end_incremental
write_db $::env(ECO_PLACED)
close $report

if {[catch {detailed_route -droute_end_iter 8 -verbose 1 \
                -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt} message]} {
    utl::error FLW 974 "Swap ECO routing stopped: $message"
}
write_db $::env(ECO_OUTPUT)
