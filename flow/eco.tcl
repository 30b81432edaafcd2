# ECO on the routed block: slew and setup repair against extracted parasitics, then incremental routing
# Inputs from the environment: ECO_INPUT (5_2_route.odb), ECO_SPEF (the routed block's extraction, one RC set
# for both corners), ECO_OUTPUT, ECO_REPORT, ECO_LOG (where the session's output goes).
source [file join $::env(FLOW_DIR) views corners.tcl]
define_corners slow fast
foreach {corner tag} {slow ss fast ff} {
    suppress_msg 1212
    foreach file [corner_liberty_files $tag] {
        read_liberty -corner $corner $file
    }
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) moresca_dpd.sdc]
source [file join $::env(FLOW_DIR) set_rc.tcl]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
if {[info exists ::env(MORESCA_DONT_USE)] && $::env(MORESCA_DONT_USE) ne ""} {
    set_dont_use $::env(MORESCA_DONT_USE)
}

set report [open $::env(ECO_REPORT) w]
proc eco_figures {label} {
    global report
    set line [format "%-7s setup WNS %8.2f ps  TNS %10.2f ps  hold WNS %8.2f ps  slew violations %d" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::max_slew_violation_count]]
    puts $line
    puts $report $line
}
eco_figures before

set block [ord::get_db_block]

# Snapshot of places, masters and connections
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Clock leaves far from their registers
source [file join $::env(FLOW_DIR) clock_leaves.tcl]
set line "ECO: $clock_leaves_moved clock leaf buffers moved to their sinks"
puts $line
puts $report $line

# Repair
# Extracted parasitics stay on the nets that repair leaves alone; new and split nets are estimated.
# Slew first; setup by threshold-voltage swaps alone, which keep every pin where it was, and by the other moves
# only if swaps leave a miss; hold only where it is missed, since the flow kept its margin.
global_route -start_incremental
# scan_en is a constant under the SDC's case analysis, and repair_design passes a constant net by, which left
# 11 scan enable pins 2 to 6 ps over the slew limit after the ECO of eco_2. It is lifted for the slew repair and
# set again, as the SDC sets it in func, before timing repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
if {[sta::worst_slack_cmd max] < [sta::time_ui_sta 5]} {
    repair_timing -setup -setup_margin 5 -sequence vt_swap
}
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
}
# The new buffers' nets are estimated here and extracted at sign-off. In a trial of the 1.25 GHz grade, hold
# repaired to +0.2 ps on the estimates read -4.4 ps at sign-off, so hold is repaired with 8 ps to spare.
if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 8
}
detailed_placement
check_placement

# Changed cells
# A cell that is new, moved or of another master is a change. A threshold-voltage swap in place (same site,
# size and cell apart from its flavour) keeps every pin shape, so its nets keep their wires.
proc eco_base_master {name} {
    regsub {_ASAP7_75t_(SL|L|R)$} $name {} base
    return $base
}
set changed {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set now [list {*}[$inst getLocation] [$master getName]]
    if {![dict exists $before $name]} {
        lappend changed $inst
        continue
    }
    set was [dict get $before $name]
    if {$was eq $now} continue
    if {[lrange $was 0 1] eq [lrange $now 0 1] && \
        [eco_base_master [lindex $was 2]] eq [eco_base_master [$master getName]]} {
        incr swapped
        continue
    }
    lappend changed $inst
}
set line "ECO: $swapped cells swapped to another threshold voltage in place, [llength $changed] cells new, moved or resized"
puts $line
puts $report $line

# Nets left without wires
# A swap in place keeps every pin shape, but repair_timing can still take the wires off the swapped cell's
# nets. Those nets are routed again below, even when no cell was added, moved or resized.
set unwired {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unwired $net
}
set line "ECO: [llength $unwired] signal nets without a wire after repair"
puts $line
puts $report $line

if {![llength $changed] && ![llength $unwired]} {
    # Nothing to route: the wires stand as they were
    global_route -end_incremental
    write_db $::env(ECO_OUTPUT)
    eco_figures "after"
    close $report
    exit
}

# Nets to reroute
# Untouched cells beside a changed one have their signal nets rerouted as well: the router can stop with
# DRT-1231 on a pin of such a cell whose access a new neighbour took.
set margin [ord::microns_to_dbu 1.0]
set neighbours {}
foreach inst $changed {
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] - $margin}]
    set y_min [expr {[$box yMin] - $margin}]
    set x_max [expr {[$box xMax] + $margin}]
    set y_max [expr {[$box yMax] + $margin}]
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE"} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x_min || [$other_box xMin] > $x_max || \
            [$other_box yMax] < $y_min || [$other_box yMin] > $y_max} continue
        lappend neighbours $other
    }
}
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach inst $neighbours {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net $unwired {
    dict set nets [$net getName] $net
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set line "ECO: [dict size $nets] nets of these and their neighbours rerouted"
puts $line
puts $report $line
global_connect
global_route -end_incremental

# The placed and globally routed ECO, for flow/eco_route.tcl if this session's router stops
write_db $::env(ECO_PLACED)
eco_figures "placed"
close $report

# Detailed route of the touched nets
# Only they have new guides, so a few iterations are enough. The router can stop with DRT-1231 on a pin of a
# cell that the ECO left in place; a second attempt in this session began the whole routing again. On that
# error the session ends with an error and flow/eco_route.tcl routes ECO_PLACED from its guides in a session of
# its own.
if {[catch {detailed_route -droute_end_iter 8 -verbose 1 \
                -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt} message]} {
    utl::error FLW 930 "ECO routing stopped: $message"
}
write_db $::env(ECO_OUTPUT)
set report [open $::env(ECO_REPORT) a]
estimate_parasitics -global_routing
eco_figures "after (estimated)"
close $report
