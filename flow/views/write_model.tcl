# Liberty model of the routed moresca_dpd at one corner
# write_timing_model takes the delays of the first corner for every corner it is given, so each corner is
# written in a session of its own.
source [file join [file dirname [info script]] corners.tcl]
set corner $::env(VIEWS_CORNER)
read_corner_liberty $corner
read_db $::env(VIEWS_DB)

# Functional constraints after the tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Output loads off before the parasitics
# A net's reduced parasitics keep the port load they were first computed with, and the model adds the
# load again from its own table, so the output load is taken off before the SPEF is read.
set_load 0 [all_outputs]
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name moresca_dpd_$corner -cell_name moresca_dpd \
    [file join $::env(VIEWS_DIR) moresca_dpd_$corner.lib]
