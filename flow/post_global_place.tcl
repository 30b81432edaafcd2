# After global placement: scan chains, port buffers, scan enable tree
source [file join $::env(FLOW_DIR) scan_chains.tcl]
source [file join $::env(FLOW_DIR) port_buffers.tcl]

global_connect
