# moresca_dpd constraints in ps and fF, modes func and shift
source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "moresca_dpd.sdc: unknown mode $mode"
}

# Speed grade
# 1125 is the 1.125 GHz grade (releases 1.0 and 1.1) and 1250 the 1.25 GHz grade. Each grade's budgets are the
# specification's (section "Timing budgets"): the transmit input, DAC output and observation bus keep their share
# of the core period, and AXI ports half the AXI period. Scan shift keeps 889 ps at every port in both grades.
set grade 1125
if {[info exists ::MORESCA_GRADE]} {
    set grade $::MORESCA_GRADE
} elseif {[info exists ::env(MORESCA_GRADE)] && $::env(MORESCA_GRADE) ne ""} {
    set grade $::env(MORESCA_GRADE)
}
switch -- $grade {
    1125 {
        set core_period 889
        set tx_budget 400
        set dac_budget 356
        set obs_budget 578
    }
    1250 {
        set core_period 800
        set tx_budget 360
        set dac_budget 320
        set obs_budget 520
    }
    default {
        error "moresca_dpd.sdc: unknown grade $grade"
    }
}
set axi_period [expr {2 * $core_period}]
set axi_budget $core_period
set shift_budget 889

# Clocks
# axi_clk comes from the same source as clk at half the rate, so the two are timed together with rising edges aligned.
if {$mode eq "func"} {
    create_clock -name clk -period $core_period [get_ports clk]
    create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name axi_clk -period 10000 [get_ports axi_clk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Pin offset between the clocks
# The chip may bring axi_clk to its pin up to 25 ps before or after clk, which the block cannot see, so every
# path between the two clocks carries that offset on top of the uncertainty.
set clock_pin_offset 25
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -setup [expr {27 + $clock_pin_offset}] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold [expr {8 + $clock_pin_offset}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# Scan enable
# scan_en is held low in func, so every scan mux takes its functional input, and high in shift.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axi_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models exist only at the typical corner, so their delays get 10% either way at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Transmit input
set core [at_mean_arrival clk]
set tx_ports [get_ports {tx_i[*] tx_q[*] tx_valid}]
set_input_delay -max [expr {$mode eq "func" ? $tx_budget : $shift_budget}] {*}$core $tx_ports
set_input_delay -min 0 {*}$core $tx_ports

# DAC output
set dac_ports [get_ports {dac_i[*] dac_q[*] dac_valid}]
set_output_delay -max [expr {$mode eq "func" ? $dac_budget : $shift_budget}] {*}$core $dac_ports
set_output_delay -min 0 {*}$core $dac_ports

# Observation bus
set obs_in_ports [get_ports {obs_in_i[*] obs_in_q[*] obs_in_valid obs_in_sync obs_in_chain[*]}]
set_input_delay -max [expr {$mode eq "func" ? $obs_budget : $shift_budget}] {*}$core $obs_in_ports
set_input_delay -min 0 {*}$core $obs_in_ports

set obs_out_ports [get_ports {obs_out_i[*] obs_out_q[*] obs_out_valid obs_out_sync obs_out_chain[*]}]
set_output_delay -max [expr {$mode eq "func" ? $obs_budget : $shift_budget}] {*}$core $obs_out_ports
set_output_delay -min 0 {*}$core $obs_out_ports

# AXI4-Lite slave and interrupt
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                           s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay -max [expr {$mode eq "func" ? $axi_budget : $shift_budget}] {*}$axi $axi_inputs
set_input_delay -min 0 {*}$axi $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_output_delay -max [expr {$mode eq "func" ? $axi_budget : $shift_budget}] {*}$axi $axi_outputs
set_output_delay -min 0 {*}$axi $axi_outputs

# Scan
# Scan ports keep the shift budget in both modes; in func scan_en holds every scan_out at 0.
# Chains 0 to 6 are clocked by clk and chain 7 by axi_clk, and each chain's ports are timed against its own clock.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -max $shift_budget {*}$core $core_scan_inputs
set_input_delay -min 0 {*}$core $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -max $shift_budget {*}$core $core_scan_outputs
set_output_delay -min 0 {*}$core $core_scan_outputs

# In func the scan flops hold SE at 0, where SI is not in their next-state function, but the SDFH setup arc
# from SI has no condition on SE. The core chains' scan_in would otherwise need 889 ps of input delay and
# the flop's setup inside one clk period, so their setup is not timed in func (tests/check_scan_arcs.py).
# Hold stays timed.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
}

set_input_delay -max $shift_budget {*}$axi [get_ports {scan_in[7]}]
set_input_delay -min 0 {*}$axi [get_ports {scan_in[7]}]
set_output_delay -max $shift_budget {*}$axi [get_ports {scan_out[7]}]
set_output_delay -min 0 {*}$axi [get_ports {scan_out[7]}]

# Resets
# rst_n and axi_rst_n are asynchronous, and each enters a two-flop synchronizer in its own domain. The path to the
# first stage is bounded by one core period from the pin, which keeps that flop near its pin, and has no hold check.
# The zero input delay only names each reset's clock.
set_input_delay 0 {*}$core [get_ports rst_n]
set_input_delay 0 {*}$axi [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] $core_period
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
