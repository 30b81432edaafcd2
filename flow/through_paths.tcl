# Worst setup path at SS and hold path at FF through one pin, with extracted parasitics
# Inputs from the environment: PATHS_DB, PATHS_SPEF, PATHS_THROUGH (a pin), PATHS_OUT.
source [file join $::env(FLOW_DIR) views corners.tcl]
define_corners slow fast
foreach {corner tag} {slow ss fast ff} {
    suppress_msg 1212
    foreach file [corner_liberty_files $tag] {
        read_liberty -corner $corner $file
    }
}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) moresca_dpd.sdc]
source [file join $::env(FLOW_DIR) set_rc.tcl]
read_spef -corner slow $::env(PATHS_SPEF)
read_spef -corner fast $::env(PATHS_SPEF)

set pin [get_pins $::env(PATHS_THROUGH)]
report_checks -path_delay max -corner slow -through $pin -format full_clock_expanded -fields {slew cap fanout} \
    -digits 4 > $::env(PATHS_OUT)
report_checks -path_delay min -corner fast -through $pin -format full_clock_expanded -fields {slew cap fanout} \
    -digits 4 >> $::env(PATHS_OUT)
