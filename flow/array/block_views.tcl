# Netlist and parasitics of one moresca_dpd database for the arraying timing check
read_db $::env(ODB)

# Netlist
# Taps, fill and decaps have no signal pins and no timing view, so they stay out of the netlist.
if {$::env(NETLIST) ne ""} {
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
            }
            if {!$signal_pins} { lappend physical_only [$master getName] }
        }
    }
    write_verilog -remove_cells $physical_only $::env(NETLIST)
}

# Parasitics
if {$::env(SPEF) ne ""} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {!$routed} {
        error "$::env(ODB) has no routed wires to extract"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(SPEF)
}
