# Detailed route of an ECO in a session of its own
# flow/eco.tcl writes its placed and globally routed database (ECO_PLACED) before it routes. When its router
# stops with DRT-1231 (a pin without an access point, on a cell that the ECO did not touch), this session reads
# that database, unroutes the signal nets of every cell named in those errors as well, and routes all unrouted
# nets from their guides. Inputs from the environment: ECO_PLACED, ECO_LOG (the log of flow/eco.tcl),
# ECO_OUTPUT, ECO_REPORT.
read_db $::env(ECO_PLACED)
set block [ord::get_db_block]

set log [open $::env(ECO_LOG)]
set text [read $log]
close $log
set cells [lsort -unique [lmap {match cell} \
    [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text] {set cell}]]
if {![llength $cells]} {
    utl::error FLW 932 "ECO route: no DRT-1231 error in $::env(ECO_LOG), so there is nothing for this session to do"
}

set report [open $::env(ECO_REPORT) a]
set unrouted 0
foreach name $cells {
    # The log writes the database's escaped names
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 933 "ECO route: the database holds no cell $name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    set line "ECO route: no access to a pin of $name in the first session; its $unrouted routed nets unrouted"
    puts $line
    puts $report $line
}

detailed_route -droute_end_iter 20 -verbose 1 -output_drc [file rootname $::env(ECO_REPORT)]_route_drc.rpt
write_db $::env(ECO_OUTPUT)
puts $report "ECO route: routed in a session of its own"
close $report
