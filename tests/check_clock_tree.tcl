# Insertion delay and skew of clk and axi_clk at SS, TT and FF (tclsh tests/check_clock_tree.tcl -option value ...)
set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]

# One corner
if {[info commands ::sta::all_registers] ne ""} {
    source [file join $root flow views corners.tcl]
    set corner $::env(CLOCK_TREE_CORNER)
    read_corner_liberty $corner
    read_db $::env(CLOCK_TREE_DB)
    if {$::env(CLOCK_TREE_SPEF) eq "placement"} {
        if {![info exists ::env(PLATFORM_DIR)]} {
            set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
        }
        source [file join $root flow set_rc.tcl]
        estimate_parasitics -placement
    } else {
        read_spef $::env(CLOCK_TREE_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_TREE_SDC)
    set_propagated_clock [all_clocks]

    # SRAM clock pins
    # A two-port SRAM shows only one of its clock pins among the registers, so every clock pin of a macro is added.
    set macro_pins {clk {} axi_clk {}}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
            foreach clock [get_property $pin clocks] {
                dict lappend macro_pins [get_name $clock] $pin
            }
        }
    }

    # Insertion from the clock port
    # Each arrival is taken midway between early and late, as the port budgets take it, which cancels the derates.
    set result [dict create corner $corner]
    set insertion {}
    sta::worst_slack_cmd max
    foreach clock {clk axi_clk} {
        set port_vertex [lindex [[sta::get_port_pin [get_ports $clock]] vertices] 0]
        set port_arrival 0.0
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $port_vertex rise $side]
            set port_arrival [expr {$port_arrival + [sta::time_sta_ui [$path arrival]] / 2}]
        }
        set sinks {}
        foreach pin [concat [all_registers -clock $clock -clock_pins] [dict get $macro_pins $clock]] {
            dict set sinks [get_full_name $pin] $pin
        }
        set delays {}
        dict for {name pin} $sinks {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
                error "$name is not reached by $clock"
            }
            set delay [expr {($early + $late) / 2 - $port_arrival}]
            dict set insertion $name $delay
            lappend delays $delay
        }
        if {![llength $delays]} { error "$clock reaches no register" }
        set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
        dict set result $clock [dict create sinks [llength $delays] max [tcl::mathfunc::max {*}$delays] \
            min [tcl::mathfunc::min {*}$delays] mean $mean]
    }

    # Registers that exchange data between the clocks
    # Every launch and capture clock pin on a path between the two clocks counts, from both directions.
    set exchange {}
    foreach {from to} {clk axi_clk axi_clk clk} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
        foreach end $ends {
            # The path runs from its endpoint back to the clock port, so its first register clock pin launches.
            set launch ""
            foreach pin [[$end path] pins] {
                if {[dict exists $insertion [get_full_name $pin]]} {
                    set launch [get_full_name $pin]
                    break
                }
            }
            set capture [get_full_name [[$end target_clk_path] pin]]
            if {$launch eq "" || ![dict exists $insertion $capture]} {
                error "path from $from to $to at [get_full_name [$end pin]] has no register clock pin at one end"
            }
            dict set exchange $launch $from
            dict set exchange $capture $to
        }
    }
    set delays {}
    dict for {pin clock} $exchange {
        lappend delays [dict get $insertion $pin]
    }
    if {![llength $delays]} { error "no timing path between clk and axi_clk" }
    dict set result exchange [dict create sinks [llength $delays] max [tcl::mathfunc::max {*}$delays] \
        min [tcl::mathfunc::min {*}$delays]]

    # Observation port registers against the mean of clk
    set obs_pins {}
    foreach inst [get_fanin -to [get_ports obs_out_*] -startpoints_only -only_cells] {
        lappend obs_pins [get_full_name [get_pins -of_objects $inst -filter "is_clock==1"]]
    }
    set out_count [llength $obs_pins]
    foreach inst [get_fanout -from [get_ports obs_in_*] -endpoints_only -only_cells] {
        lappend obs_pins [get_full_name [get_pins -of_objects $inst -filter "is_clock==1"]]
    }
    set offsets {}
    foreach pin $obs_pins {
        if {![dict exists $insertion $pin]} { error "observation register pin $pin is not a clk sink" }
        lappend offsets [expr {[dict get $insertion $pin] - [dict get $result clk mean]}]
    }
    dict set result observation [dict create out $out_count in [expr {[llength $obs_pins] - $out_count}] \
        min [tcl::mathfunc::min {*}$offsets] max [tcl::mathfunc::max {*}$offsets]]

    set file [open $::env(CLOCK_TREE_OUT) w]
    puts $file $result
    close $file
    exit 0
}

# Options
# With "-spef placement" the parasitics are estimated from placement, for a database that is not routed yet.
set options [dict create \
    -db [file join $root build flow results asap7 moresca_dpd base 6_final.odb] \
    -spef [file join $root build flow results asap7 moresca_dpd base 6_final.spef] \
    -sdc [file join $root flow moresca_dpd.sdc] \
    -corners {ss tt ff} \
    -insertion_limit 350 \
    -skew_limit 80]
foreach {name value} $argv {
    if {![dict exists $options $name]} {
        puts "unknown option $name, expected one of [dict keys $options]"
        exit 2
    }
    dict set options $name $value
}
set work [file join $root build views clock_tree]
file mkdir $work

# Corners, each in an openroad session of its own
set failures {}
set results {}
foreach name {-db -sdc} {
    if {![file exists [dict get $options $name]]} { lappend failures "no file [dict get $options $name]" }
}
set spef [dict get $options -spef]
if {$spef ne "placement" && ![file exists $spef]} { lappend failures "no file $spef" }
if {![llength $failures]} {
    foreach corner [dict get $options -corners] {
        set out [file join $work $corner.txt]
        file delete $out
        set ::env(CLOCK_TREE_CORNER) $corner
        set ::env(CLOCK_TREE_DB) [file normalize [dict get $options -db]]
        set ::env(CLOCK_TREE_SPEF) [expr {$spef eq "placement" ? $spef : [file normalize $spef]}]
        set ::env(CLOCK_TREE_SDC) [file normalize [dict get $options -sdc]]
        set ::env(CLOCK_TREE_OUT) $out
        set log [file join $work $corner.log]
        if {[catch {exec openroad -no_splash -exit -threads 2 $script > $log 2>@1}] || ![file exists $out]} {
            lappend failures "$corner: openroad session failed, see $log"
            continue
        }
        set file [open $out]
        lappend results [read $file]
        close $file
    }
}

# Table
set insertion_limit [dict get $options -insertion_limit]
set skew_limit [dict get $options -skew_limit]
puts "database [dict get $options -db]"
puts "parasitics $spef"
puts [format "%-6s %-16s %6s %10s %10s %8s" corner clock sinks "max (ps)" "mean (ps)" "skew (ps)"]
foreach result $results {
    set corner [dict get $result corner]
    foreach clock {clk axi_clk exchange} {
        set figures [dict get $result $clock]
        set skew [expr {[dict get $figures max] - [dict get $figures min]}]
        set label [expr {$clock eq "exchange" ? "clk with axi_clk" : $clock}]
        set mean [expr {[dict exists $figures mean] ? [format %.1f [dict get $figures mean]] : "-"}]
        puts [format "%-6s %-16s %6d %10.1f %10s %8.1f" $corner $label [dict get $figures sinks] \
            [dict get $figures max] $mean $skew]
        if {[dict get $figures max] > $insertion_limit} {
            lappend failures [format "%s %s: insertion %.1f ps is above %s ps" $corner $label [dict get $figures max] $insertion_limit]
        }
        if {$skew > $skew_limit} {
            lappend failures [format "%s %s: skew %.1f ps is above %s ps" $corner $label $skew $skew_limit]
        }
    }
}
puts ""
puts [format "%-6s %14s %14s %22s" corner "obs_out regs" "obs_in regs" "arrival - mean (ps)"]
foreach result $results {
    set figures [dict get $result observation]
    puts [format "%-6s %14d %14d %10.1f to %8.1f" [dict get $result corner] [dict get $figures out] \
        [dict get $figures in] [dict get $figures min] [dict get $figures max]]
}

foreach failure $failures {
    puts "FAIL: $failure"
}
puts "clock tree check: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
