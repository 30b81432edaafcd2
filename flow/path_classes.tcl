# Worst setup paths of a database by class, at the slow corner
# Inputs from the environment: PATHS_DB, PATHS_SPEF (routed only; a placed database is estimated), PATHS_OUT,
# PATHS_COUNT (endpoints read), MORESCA_GRADE. A class is the pair of the launching and capturing units.
source [file join $::env(FLOW_DIR) views corners.tcl]
read_corner_liberty ss
read_db $::env(PATHS_DB)
set routed [expr {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""}]
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
source [file join $::env(FLOW_DIR) moresca_dpd.sdc]
source [file join $::env(FLOW_DIR) set_rc.tcl]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {$routed} {
    read_spef $::env(PATHS_SPEF)
} else {
    estimate_parasitics -placement
}

proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        regsub {\[.*} [get_full_name $pin] {} name
        regsub {_(i|q|valid|sync|chain)$} $name {} name
        return "port:$name"
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {^(datapath\.tree)\[\d+\]\.(level)} $name -> unit level]} { return "$unit.$level" }
    if {[regexp {^([a-z_]+\.[a-z_]+)} $name -> unit]} { return $unit }
    if {[regexp {^([a-z_]+)} $name -> unit]} { return $unit }
    return other
}

set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 3000}]
set classes [dict create]
set examples [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set class "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack]
        dict set examples $class "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
    lassign [dict get $classes $class] number worst
    dict set classes $class [list [incr number] [expr {min($worst, $slack)}]]
}

set out [open $::env(PATHS_OUT) w]
puts $out [format "%-62s %6s %9s  %s" class paths "worst ps" "worst path"]
foreach class [lsort -command {apply {{a b} {
    upvar classes classes
    expr {[lindex [dict get $classes $a] 1] < [lindex [dict get $classes $b] 1] ? -1 : 1}
}}} [dict keys $classes]] {
    lassign [dict get $classes $class] number worst
    puts $out [format "%-62s %6d %9.1f  %s" $class $number $worst [dict get $examples $class]]
}
# Named classes of the datapath and the interfaces
set named {
    "coefficient fanout into the product rows" {-from [get_cells coef_bank.coef_active*] -to [get_cells datapath.tree*.level*]}
    "carry-save trees" {-from [get_cells datapath.tree*.level*] -to [get_cells datapath.tree*.level*]}
    "final combine" {-from [get_cells {datapath.tree*.stage* datapath.tree*.level*}] -to [get_cells {datapath.tree*.total* datapath.tree*.result*}]}
    "SRAM reads" {-from [get_cells -quiet -hierarchical *u_macro]}
    "observation bus input leg" {-from [get_ports obs_in_*]}
    "observation bus output leg" {-to [get_ports obs_out_*]}
    "AXI inputs" {-from [get_ports s_axi_*]}
    "AXI outputs and irq" {-to [get_ports {s_axi_* irq}]}
}
puts $out ""
puts $out [format "%-44s %9s  %s" "named class" "worst ps" "worst path"]
foreach {label selection} $named {
    set paths [eval find_timing_paths -path_delay max $selection -group_path_count 1]
    if {![llength $paths]} {
        puts $out [format "%-44s %9s  %s" $label "-" "no path"]
        continue
    }
    set path [lindex $paths 0]
    puts $out [format "%-44s %9.1f  %s" $label [get_property $path slack] \
        "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}

puts $out ""
puts $out "setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps, endpoints read $count"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(PATHS_OUT).paths
close $out
