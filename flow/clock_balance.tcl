# axi_clk tree behind a delay line
# The AXI tree has a few hundred sinks and comes out far shorter than the core tree, while registers of the
# two clocks exchange data. Buffers are added at the axi_clk root until its mean register arrival is within
# 15 ps of the core tree's. Needs the SDC read with propagated clocks and parasitics estimated.
proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 923 "No register of $clock has a clock arrival"
    }
    return [expr {$total / $count}]
}

set block [ord::get_db_block]
set pin_box [[$block findBTerm axi_clk] getBBox]
set delay_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set delay_y [expr {[$pin_box yMax] + [ord::microns_to_dbu 3.0]}]
for {set stage 0} {$stage < 24} {incr stage} {
    set core [mean_register_arrival clk]
    set axi [mean_register_arrival axi_clk]
    puts [format "Clock balance: clk %.1f ps, axi_clk %.1f ps mean register arrival" $core $axi]
    if {$core - $axi < 15} break
    insert_buffer -net axi_clk -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clkbuf_axi_delay_$stage \
        -net_name clknet_axi_delay_$stage -location [list [ord::dbu_to_microns $delay_x] \
        [ord::dbu_to_microns [expr {$delay_y + $stage * [ord::microns_to_dbu 0.27]}]]]
    estimate_parasitics -placement
}
