# Flat timing of two abutted moresca_dpd instances, or of one alone, at one corner (OpenSTA)
set corner $::env(CORNER)
set role $::env(ROLE)
set reports $::env(REPORTS)
set root [file normalize [file join [file dirname [info script]] ..]]
file mkdir $reports

# Libraries
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
# The kit's libraries have timing groups from output pins (STA-1212), which are known and harmless.
suppress_msg 1212
foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {LVT RVT SLVT} {
        read_liberty [glob [file join $lib_dir asap7sc7p5t_${family}_${vt}_${corner}_nldm_${stamp}.lib*]]
    }
}
read_liberty [file join $lib_dir fakeram_256x64.lib]
read_liberty [file join $lib_dir fakeregfile_128x64.lib]

# Netlists
read_verilog $::env(BLOCK_NETLIST)
if {$role eq "row"} {
    read_verilog $::env(ROW_NETLIST)
    link_design moresca_dpd_row
} else {
    link_design moresca_dpd
}

# Parasitics
# The row's SPEF goes first, because each instance's port nets are merged into the row net that it has made.
if {$role eq "row"} {
    read_spef $::env(ROW_SPEF)
}
if {$::env(SPEF) ne ""} {
    if {$role eq "row"} {
        read_spef -path u0 $::env(SPEF)
        read_spef -path u1 $::env(SPEF)
    } else {
        read_spef $::env(SPEF)
    }
} else {
    puts "NOTE no block parasitics read: cell delays and pin loads only"
}
report_parasitic_annotation > [file join $reports parasitic_annotation.rpt]

# Constraints
# Nothing is timed before the SDC's set_load, because a load set after the first timing update is not seen
# by the parasitics already reduced.
set ::clock_tree_built 1
set block_sdc [file join $root flow moresca_dpd.sdc]
if {$role eq "row"} {
    source [file join $root flow array row.sdc]
} else {
    source $block_sdc
}

# Clock skew between the instances
# A test input only: the first cell behind each of u1's clock pins is given its own delay plus the skew, so
# u1's trees start that much later than u0's (before the 5% derates).
if {$role eq "row" && $::env(CLOCK_SKEW) != 0} {
    foreach clock_port {clk axi_clk} {
        foreach pin [get_pins -of_objects [get_nets u1/$clock_port] -filter "direction == input"] {
            if {[get_property $pin is_hierarchical]} continue
            set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
            set edge [get_timing_edges -from $pin -to $output]
            foreach min_max {min max} {
                foreach rise_fall {rise fall} {
                    set delay [expr {[get_property $edge delay_${min_max}_${rise_fall}] + $::env(CLOCK_SKEW)}]
                    set_assigned_delay -cell -$min_max -$rise_fall -from $pin -to $output $delay
                }
            }
            puts "NOTE [get_full_name $pin] to [get_full_name $output] delayed by $::env(CLOCK_SKEW) ps"
        }
    }
}

# Worst path of a group, with its count of violating endpoints
proc worst_path {name min_max args} {
    global reports
    set paths [find_timing_paths -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint -slack_max 1e30 {*}$args]
    if {![llength $paths]} {
        puts "RESULT $name none"
        return
    }
    set worst [lindex $paths 0]
    set violations 0
    set endpoints [open [file join $reports $name.slack] w]
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < [get_property $worst slack]} { set worst $path }
        if {$slack < 0} { incr violations }
        puts $endpoints "[get_full_name [get_property $path endpoint]] $slack"
    }
    close $endpoints
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set slack [get_property $worst slack]
    puts [format "RESULT %s %.1f %d %d %s %s" $name $slack $violations [llength $paths] $start $end]
    report_checks -path_delay $min_max -format full_clock_expanded -fields {slew capacitance input_pin fanout} \
        -digits 1 {*}$args > [file join $reports $name.rpt]
}

# Reports
set check [expr {$corner eq "SS" ? "max" : "min"}]
set kind [expr {$corner eq "SS" ? "setup" : "hold"}]
if {$role eq "row"} {
    worst_path bus_$kind $check -through [get_pins u1/obs_in_*]
    worst_path row_$kind $check
    if {$kind eq "hold"} {
        worst_path u0_inside_hold min -from [get_cells u0/*] -to [get_cells u0/*]
    }
} else {
    worst_path alone_$kind $check
    worst_path alone_inside_hold min -from [get_cells *] -to [get_cells *]
}
