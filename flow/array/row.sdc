# moresca_dpd_row constraints: the block's own, read against the row's ports
if {![info exists block_sdc]} {
    set block_sdc [file join [file dirname [file normalize [info script]]] .. moresca_dpd.sdc]
}

# Port names
# The row takes the observation bus in at u0 and out at u1, and has every other block port twice, as u0_NAME and
# u1_NAME, the clocks too. While the block's SDC is read, get_ports answers each pattern with the row port of that
# name where there is one and with both prefixed ports otherwise, so each clock has one source port an instance
# and the clocks, uncertainty, derates and port budgets stay exactly the block's.
set row_ports {obs_in_* obs_out_*}
rename ::get_ports ::row_block_get_ports
proc ::get_ports {args} {
    global row_ports
    set names {}
    foreach pattern [lindex $args end] {
        set base [lindex [split $pattern {[}] 0]
        set shared 0
        foreach row_port $row_ports {
            if {[string match $row_port $base]} { set shared 1 }
        }
        if {$shared} {
            lappend names $pattern
        } else {
            lappend names u0_$pattern u1_$pattern
        }
    }
    return [::row_block_get_ports {*}[lrange $args 0 end-1] $names]
}

try {
    source $block_sdc
} finally {
    rename ::get_ports {}
    rename ::row_block_get_ports ::get_ports
}
