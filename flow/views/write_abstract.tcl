# LEF abstract and netlist of the routed moresca_dpd
read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) moresca_dpd.lef]

# Netlist without fill, decap and tap cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only [file join $::env(VIEWS_DIR) moresca_dpd.v]
