# After global placement: spare cells, scan chains, port buffers, scan enable tree
if {[info exists ::env(MORESCA_SPARES)] && $::env(MORESCA_SPARES) == 1} {
    source [file join $::env(FLOW_DIR) spares.tcl]
}
source [file join $::env(FLOW_DIR) scan_chains.tcl]
source [file join $::env(FLOW_DIR) port_buffers.tcl]

global_connect
