# Port buffers next to their pins
# buffer_ports leaves out inputs under case analysis (scan_en), so that one gets its buffer here, made in the
# database because insert_buffer after the scan edits stops on the estimator's state (EST-0104). Each port
# buffer is then moved to just inside its pin, and detailed placement legalizes it there. The observation
# output buffers join the register's region, which admits no other cells.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {[$scan_enable getITermCount] > 1} {
    set buffered [odb::dbNet_create $block scan_en_buffered]
    foreach iterm [$scan_enable getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_en_buffer]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $buffered
}

set inset [ord::microns_to_dbu 0.6]
set die [$block getDieArea]
set moved 0
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk axi_clk}} continue
    set net [$bterm getNet]
    set buffer {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$net getITermCount] != 1} continue
        if {[string match BUF* $master]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        lappend missing [$bterm getName]
        continue
    }
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$die xMin] + $inset), [$die xMax] - $inset)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$die yMin] + $inset), [$die yMax] - $inset)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[string match obs_out_* [$bterm getName]]} {
        [$block findGroup obs_out_register] addInst $buffer
    }
    incr moved
}
puts "Port buffers: $moved moved to their pins, [llength $missing] ports without a buffer [lrange $missing 0 9]"
