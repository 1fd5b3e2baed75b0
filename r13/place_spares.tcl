# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set pitch [expr {round($::env(BEVP_SPARE_PITCH) * $micron)}]
set vt $::env(BEVP_SPARE_VT)
set tie_cell [lindex $::env(BEVP_SPARE_TIE) 0]
set tie_port [lindex $::env(BEVP_SPARE_TIE) 1]
set cells [list [list tie $tie_cell]]
set seen {}
foreach cell $::env(BEVP_SPARE_CELLS) {
    set kind [string tolower $cell]
    if {[dict exists $seen $kind]} {
        dict incr seen $kind
        set kind ${kind}_[dict get $seen $kind]
    } else {
        dict set seen $kind 0
    }
    lappend cells [list $kind ${cell}_ASAP7_75t_$vt]
}

# Find the standard-cell area
# Rows stop short of the macros and their halos. A cluster site is a grid
# point whose rows hold the whole cluster clear of every macro.
set ::bevp_spare_keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin 0
    if {$halo ne "NULL"} {
        set margin [expr {max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    }
    lappend ::bevp_spare_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set ::bevp_spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::bevp_spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
        [[$row getSite] getWidth]]
}

set row_height [[$db findMaster $tie_cell] getHeight]

# Find the width of a cluster on a given number of rows
# Cells fill each row in list order up to the width and then start the next.
proc bevp_cluster_span {cells rows} {
    set widths [lmap cell $cells {[[ord::get_db] findMaster [lindex $cell 1]] getWidth}]
    set total [tcl::mathop::+ {*}$widths]
    set span [expr {max([tcl::mathfunc::max {*}$widths], ($total + $rows - 1) / $rows)}]
    while 1 {
        set used 1
        set filled 0
        foreach width $widths {
            if {$filled + $width > $span} {
                incr used
                set filled 0
            }
            incr filled $width
        }
        if {$used <= $rows} { return $span }
        incr span 54
    }
}

proc bevp_clear {x0 y0 x1 y1} {
    foreach box $::bevp_spare_keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

proc bevp_row_at {x0 x1 y} {
    foreach row $::bevp_spare_rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$y >= $ry0 && $y < $ry1 && $x0 >= $rx0 && $x1 <= $rx1} { return $row }
    }
    return ""
}

# Lay the grid over the core
# The grid is centred on the core, with whole pitches between its columns
# and rows and the rest split between the two edges.
set columns [expr {[$core dx] / $pitch}]
set lines [expr {[$core dy] / $pitch}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
# Count the placed logic in each grid square
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set column [expr {int(floor(double(([$box xMin] + [$box xMax]) / 2 - $x_start) / $pitch + 0.5))}]
    set line [expr {int(floor(double(([$box yMin] + [$box yMax]) / 2 - $y_start) / $pitch + 0.5))}]
    dict incr logic $column,$line
}

set sites {}
for {set line 0} {$line < $lines} {incr line} {
    set taken {}
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_start + $column * $pitch}]
        set y [expr {$y_start + $line * $pitch}]

        # Skip a square with too little logic to serve
        # Between the banks most squares hold only a few channel buffers.
        if {![dict exists $logic $column,$line] || [dict get $logic $column,$line] < $::env(BEVP_SPARE_MIN_CELLS)} continue

        # Try the point itself, then narrower shapes and shifts along the row
        # A bank channel is too narrow for two rows of cells, so a grid point
        # in one takes a cluster on four or six rows, moved into the channel.
        set found ""
        foreach rows {2 4 6} {
            set span [bevp_cluster_span $cells $rows]
            for {set shift 0} {$shift <= $pitch / 2 && $found eq ""} {incr shift 270} {
                foreach centre [list [expr {$x + $shift}] [expr {$x - $shift}]] {
                    set x0 [expr {$centre - $span / 2}]
                    set x1 [expr {$x0 + $span}]
                    set y0 [expr {$y - ($rows / 2) * $row_height}]
                    set y1 [expr {$y0 + $rows * $row_height}]
                    if {![bevp_clear $x0 $y0 $x1 $y1]} continue
                    set fits 1
                    for {set row 0} {$row < $rows} {incr row} {
                        if {[bevp_row_at $x0 $x1 [expr {$y0 + $row * $row_height}]] eq ""} { set fits 0 }
                    }
                    if {$fits} {
                        set found [list $centre $y $rows $span]
                        break
                    }
                }
            }
            if {$found ne ""} break
        }
        # Keep one cluster where two shifted points meet in one channel
        if {$found ne "" && [lsearch -exact $taken [expr {round([lindex $found 0] / $pitch)}]] < 0} {
            lappend sites $found
            lappend taken [expr {round([lindex $found 0] / $pitch)}]
        }
    }
}
if {![llength $sites]} {
    utl::error FLW 930 "No site for a spare cluster"
}

# Build each cluster
# Gates and the tie are dont_touch, so that repair neither sizes nor removes
# them. The flops stay free, because a dont_touch flop stops the clock tree
# builder. Every input, flop clocks included, hangs on the cluster's tie.
set list_file [open $::env(RESULTS_DIR)/spares.tsv w]
puts $list_file "cluster\tinstance\tmaster\tx_um\ty_um"
set cluster 0
set untouched {}
set spare_count 0
set spare_area 0
foreach site $sites {
    lassign $site x y rows span
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
    set cursor [expr {$x - $span / 2}]
    set line_y [expr {$y - ($rows / 2) * $row_height}]
    set placed_width 0
    foreach cell $cells {
        lassign $cell kind master_name
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
        if {$placed_width + [$master getWidth] > $span} {
            set cursor [expr {$x - $span / 2}]
            set line_y [expr {$line_y + $row_height}]
            set placed_width 0
        }
        set row [bevp_row_at $cursor [expr {$cursor + [$master getWidth]}] $line_y]
        lassign $row rx0 ry0 rx1 ry1 orient site_width
        set snapped [expr {$rx0 + (($cursor - $rx0) / $site_width) * $site_width}]
        $inst setOrient $orient
        $inst setLocation $snapped $ry0
        $inst setPlacementStatus PLACED
        incr cursor [$master getWidth]
        incr placed_width [$master getWidth]

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$kind eq "tie"} {
                if {[$mterm getName] eq $tie_port} { $iterm connect $tie_net }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        if {![string match SDFH* $master_name]} {
            lappend untouched $inst
        }
        puts $list_file "$cluster\t[$inst getName]\t$master_name\t[format %.3f [expr {double($x) / $micron}]]\t[format %.3f [expr {double($y) / $micron}]]"
        incr spare_count
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    }
    lappend untouched $tie_net
    incr cluster
}
close $list_file

# Tie the supplies before dont_touch
# global_connect skips a dont_touch instance, which would leave its rails open.
global_connect
foreach object $untouched {
    $object setDoNotTouch 1
}

# Report the clusters
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "Spares: %d clusters on a %.1f um grid, %d cells, %.2f um2 (%.2f%% of the core)" \
    $cluster [expr {double($pitch) / $micron}] $spare_count [expr {$spare_area / double($micron) / $micron}] \
    [expr {100.0 * $spare_area / $core_area}]]
