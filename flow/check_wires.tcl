# Every signal net with more than one pin has a wire
# A threshold-voltage swap by repair_timing can take the wires off the swapped cell's nets, and an ECO that
# routes nothing afterwards then leaves them open. Input from the environment: CHECK_DB.
read_db $::env(CHECK_DB)
set open {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
if {[llength $open]} {
    utl::error FLW 950 "[llength $open] signal nets without a wire in $::env(CHECK_DB): [lrange $open 0 9]"
}
puts "check_wires: every signal net with two or more pins has a wire"
