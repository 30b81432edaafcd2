# Spare cell groups for metal-only ECOs
# The flow sources its hooks inside a procedure, so the names that the procedures below share are global.
global core row_height row_count row_segments blocked row_pairs group_width reserved search_slack search_step \
    site_width occupancy dbu
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group contents
# Each entry gives the name suffix, the master and the row of the group (0 lower, 1 upper). Each row has its own
# tie cell, so that every tie net stays inside one row of about 3 um and an ECO that takes cells from one row
# leaves the other row's inputs tied.
set spare_cells {
    tie_1   TIELOx1_ASAP7_75t_L 0
    flop    SDFHx1_ASAP7_75t_L  0
    nand2_1 NAND2x1_ASAP7_75t_L 0
    nand2_2 NAND2x1_ASAP7_75t_L 0
    nor2_1  NOR2x1_ASAP7_75t_L  0
    tie_2   TIELOx1_ASAP7_75t_L 1
    nor2_2  NOR2x1_ASAP7_75t_L  1
    inv_1   INVx1_ASAP7_75t_L   1
    inv_2   INVx1_ASAP7_75t_L   1
    buf     BUFx2_ASAP7_75t_L   1
    aoi22   AOI22x1_ASAP7_75t_L 1
    oai22   OAI22x1_ASAP7_75t_L 1
    xor2    XOR2x1_ASAP7_75t_L  1
}
set row_widths {0 0}
foreach {suffix master_name row} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 960 "Spare cell master $master_name is not in the loaded libraries"
    }
    lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# Rows by index from the core's lower edge
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set row_segments [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
    dict lappend row_segments $index [list [$box xMin] [$box xMax]]
    dict set row_orients $index [$row getOrient]
}
set row_count [expr {[tcl::mathfunc::max {*}[dict keys $row_segments]] + 1}]

# Macros, their halos and placement blockages
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Standard-cell area, sampled every micron
proc spare_free_point {x y} {
    global core row_height row_count row_segments blocked
    set index [expr {min(($y - [$core yMin]) / $row_height, $row_count - 1)}]
    if {$index < 0 || ![dict exists $row_segments $index]} { return 0 }
    set inside 0
    foreach segment [dict get $row_segments $index] {
        if {$x >= [lindex $segment 0] && $x <= [lindex $segment 1]} { set inside 1 }
    }
    foreach box $blocked {
        lassign $box x_min y_min x_max y_max
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} { set inside 0 }
    }
    return $inside
}

set x_steps {}
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $dbu} { lappend x_steps $x }
lappend x_steps [$core xMax]
set y_steps {}
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $dbu} { lappend y_steps $y }
lappend y_steps [$core yMax]
set samples {}
foreach y $y_steps {
    foreach x $x_steps {
        if {[spare_free_point $x $y]} { lappend samples [list $x $y] }
    }
}

# Largest distance from a sample to its nearest group centre
proc spare_worst_distance {points centres} {
    set worst 0.0
    set worst_point {}
    foreach point $points {
        lassign $point x y
        set nearest Inf
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point $point
        }
    }
    return [list $worst $worst_point]
}

# Fixed cells, the register region and the macros are off limits to a group
set fixed_cells [dict create]
set occupancy [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set first [expr {max(([$box yMin] - [$core yMin]) / $row_height, 0)}]
    set last [expr {min(([$box yMax] - 1 - [$core yMin]) / $row_height, $row_count - 1)}]
    for {set index $first} {$index <= $last} {incr index} {
        set row_bottom [expr {[$core yMin] + $index * $row_height}]
        set overlap [expr {min([$box yMax], $row_bottom + $row_height) - max([$box yMin], $row_bottom)}]
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            dict lappend fixed_cells $index [list [$box xMin] [$box xMax]]
        } else {
            dict lappend occupancy $index [list [$box xMin] [$box xMax] $overlap]
        }
    }
}
set keep_out $blocked
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc spare_subtract {intervals low high} {
    set result {}
    foreach interval $intervals {
        lassign $interval start end
        if {$high <= $start || $low >= $end} {
            lappend result $interval
            continue
        }
        if {$low > $start} { lappend result [list $start $low] }
        if {$high < $end} { lappend result [list $high $end] }
    }
    return $result
}

# Free stretches of each pair of adjacent rows
set row_pairs {}
for {set index 0} {$index < $row_count - 1} {incr index} {
    if {![dict exists $row_segments $index] || ![dict exists $row_segments [expr {$index + 1}]]} continue
    set free {}
    foreach lower [dict get $row_segments $index] {
        foreach upper [dict get $row_segments [expr {$index + 1}]] {
            set start [expr {max([lindex $lower 0], [lindex $upper 0])}]
            set end [expr {min([lindex $lower 1], [lindex $upper 1])}]
            if {$end > $start} { lappend free [list $start $end] }
        }
    }
    foreach row [list $index [expr {$index + 1}]] {
        if {![dict exists $fixed_cells $row]} continue
        foreach cell [dict get $fixed_cells $row] {
            set free [spare_subtract $free {*}$cell]
        }
    }
    set bottom [expr {[$core yMin] + $index * $row_height}]
    foreach box $keep_out {
        lassign $box x_min y_min x_max y_max
        if {$y_max <= $bottom || $y_min >= $bottom + 2 * $row_height} continue
        set free [spare_subtract $free $x_min $x_max]
    }
    foreach interval $free {
        lassign $interval start end
        set start [expr {[$core xMin] + ($start - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
        set last_start [expr {[$core xMin] + ($end - $group_width - [$core xMin]) / $site_width * $site_width}]
        if {$last_start >= $start} { lappend row_pairs [list $index $start $last_start] }
    }
}

# Site of one group
# We take the free window nearest to the target, then among the windows within 2 um of it the one that overlaps
# the least cell area left by global placement, so that detailed placement has the least to push aside.
set reserved {}
set search_slack [expr {2 * $dbu}]
set search_step [expr {10 * $site_width}]
proc spare_site {target_x target_y} {
    global row_pairs row_height core group_width reserved search_slack search_step site_width occupancy dbu
    set half [expr {$group_width / 2}]
    set nearest {}
    foreach pair $row_pairs {
        lassign $pair index first last
        set x [expr {min(max($target_x - $half, $first), $last)}]
        set y [expr {[$core yMin] + ($index + 1) * $row_height}]
        set distance [expr {hypot($x + $half - $target_x, $y - $target_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 2]} {
            set nearest [list [expr {$x + $half}] $y $distance]
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 961 "No pair of rows has room for a spare group"
    }
    lassign $nearest centre_x centre_y

    set best {}
    foreach pair $row_pairs {
        lassign $pair index first last
        set y [expr {[$core yMin] + ($index + 1) * $row_height}]
        if {abs($y - $centre_y) > $search_slack} continue
        set low [expr {max($centre_x - $half - $search_slack, $first)}]
        set low [expr {$first + ($low - $first + $site_width - 1) / $site_width * $site_width}]
        set high [expr {min($centre_x - $half + $search_slack, $last)}]
        for {set x $low} {$x <= $high} {incr x $search_step} {
            set distance [expr {hypot($x + $half - $centre_x, $y - $centre_y)}]
            if {$distance > $search_slack} continue
            set clash 0
            foreach window $reserved {
                lassign $window other_index other_x
                if {abs($other_index - $index) < 2 && $x < $other_x + $group_width && $other_x < $x + $group_width} {
                    set clash 1
                }
            }
            if {$clash} continue
            set cost 0
            foreach row [list $index [expr {$index + 1}]] {
                if {![dict exists $occupancy $row]} continue
                foreach cell [dict get $occupancy $row] {
                    lassign $cell x_min x_max overlap
                    set width [expr {min($x_max, $x + $group_width) - max($x_min, $x)}]
                    if {$width > 0} { incr cost [expr {$width * $overlap}] }
                }
            }
            lassign $best best_index best_x best_cost best_distance
            if {$best eq "" || $cost < $best_cost || ($cost == $best_cost && $distance < $best_distance)} {
                set best [list $index $x $cost $distance]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 962 [format "No free window for a spare group within 2 um of (%.2f, %.2f) um" \
            [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
    }
    lappend reserved [lrange $best 0 1]
    return [lrange $best 0 1]
}

proc spare_centre {site} {
    global core row_height group_width
    lassign $site index x
    return [list [expr {$x + $group_width / 2}] [expr {[$core yMin] + ($index + 1) * $row_height}]]
}

# Grid
# A group is 13 cells, and 1.5% of about 58,000 placed cells is about 67 groups. The rows outside the macros and
# halos hold about 15,000 um2, one group to 225 um2, so the grid pitch is 15 um. The 20 um reach alone would
# allow 28 um (20 um times the square root of 2), so the count sets the pitch.
set pitch 15.0
set columns [expr {max(1, round([$core dx] / $dbu / $pitch))}]
set lines [expr {max(1, round([$core dy] / $dbu / $pitch))}]
set on_rows {}
set off_rows {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {[$core yMin] + round(($line + 0.5) * [$core dy] / $lines)}]
        if {[spare_free_point $x $y]} {
            lappend on_rows [list $x $y]
        } else {
            lappend off_rows [list $x $y]
        }
    }
}

# Sites on the rows first, then the grid points on macros move to the nearest free rows
set sites {}
foreach point $on_rows {
    lappend sites [spare_site {*}$point]
}
set moved {}
foreach point $off_rows {
    lappend moved [spare_site {*}$point]
}

# Moved groups that the others already cover are dropped
# We plan for 19 um, which leaves 1 um of the 20 um reach for the moves of legalization and repair that follow.
set reach [expr {19.0 * $dbu}]
set dropped 0
for {set position 0} {$position < [llength $moved]} {incr position} {
    lassign [spare_centre [lindex $moved $position]] centre_x centre_y
    set nearby [lmap point $samples {
        expr {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y) <= $reach ? $point : [continue]}
    }]
    set others [lmap site [concat $sites [lrange $moved $position+1 end]] {spare_centre $site}]
    if {[lindex [spare_worst_distance $nearby $others] 0] <= $reach} {
        incr dropped
    } else {
        lappend sites [lindex $moved $position]
    }
}
set sites [lsort -integer -index 0 [lsort -integer -index 1 $sites]]

# Coverage
lassign [spare_worst_distance $samples [lmap site $sites {spare_centre $site}]] worst worst_point
if {$worst > $reach} {
    utl::error FLW 963 [format "Spare groups leave (%.2f, %.2f) um %.2f um from the nearest group, over 19 um" \
        [ord::dbu_to_microns [lindex $worst_point 0]] [ord::dbu_to_microns [lindex $worst_point 1]] \
        [expr {$worst / $dbu}]]
}

# Groups
# The flop takes the port net of clk, so the tree reaches it like any register. It stays free of dont_touch,
# because the tree builder stops on a dont_touch register (ODB-0370).
set clock_net [[$block findBTerm clk] getNet]
set list_file [open [file join $::env(RESULTS_DIR) spares.txt] w]
set number 0
foreach site $sites {
    incr number
    set group [format g%02d $number]
    lassign $site index start
    set next_x [list $start $start]
    set tie_nets {}
    set instances {}
    foreach {suffix master_name row} $spare_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${group}_$suffix]
        $inst setOrient [dict get $row_orients [expr {$index + $row}]]
        $inst setLocation [lindex $next_x $row] [expr {[$core yMin] + ($index + $row) * $row_height}]
        $inst setPlacementStatus PLACED
        lset next_x $row [expr {[lindex $next_x $row] + [$master getWidth]}]
        # A net may not share its name with an instance in the netlist
        if {[regexp {^tie_(\d+)$} $suffix -> tie_number]} {
            set net [odb::dbNet_create $block spare_${group}_low_$tie_number]
            [$inst findITerm L] connect $net
            dict set tie_nets $row $net
        }
        lappend instances [list $inst $row]
    }
    foreach entry $instances {
        lassign $entry inst row
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect [dict get $tie_nets $row]
            }
        }
        set location [$inst getLocation]
        puts $list_file [format "%s %s %s %.3f %.3f" $group [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    }
}
close $list_file

# Supplies before dont_touch, which global_connect skips (ODB-0383)
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

puts [format "Spare cells: %d groups of %d cells, %d grid points dropped, farthest point %.2f um from a group" \
    $number [expr {[llength $spare_cells] / 3}] $dropped [expr {$worst / $dbu}]]
