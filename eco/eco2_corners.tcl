# Rule check of the spliced change against the held wiring
#
# The scratch router of eco/eco2_route.tcl keeps the spacing rules to the
# held wires but not the corner spacing (LEF58_CORNERSPACING), which it does
# not apply to special wiring. This session reads the spliced database, in
# which every net is regular wiring again, and runs the router's rule check
# (drt::check_drc) around each changed net and each held net that the
# scratch router changed. Every marker that names a changed
# net is a fault of the change. A held net that the marker names is written
# to eco2_regular.txt, and in the next round the scratch session keeps it as
# regular wiring instead of special wiring, so that the router keeps the
# corner spacing to it while it routes the change again. A marker that names
# no held net (a pin or an obstruction) becomes a routing obstruction of the
# next round instead: its box, grown by BEVP_ECO2_BLOCK_GROW, is added to
# eco2_blocks.txt. The session exits with status 0 when no fault is found
# and 3 when it listed nets or added obstructions; anything that it cannot
# read or parse stops it with status 1.

set dir $::env(BEVP_ECO2_DIR)
set round $::env(BEVP_ECO2_ROUND)
set grow [expr {int($::env(BEVP_ECO2_BLOCK_GROW))}]
set margin 1000
set inside 500

proc fail {message} {
    puts "eco2_corners: FAIL $message"
    exit 1
}

if {[catch {read_db $::env(BEVP_ECO2_SPLICED)} message]} {
    fail "cannot read the spliced database: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getGCellGrid] eq "NULL"} {
    fail "the spliced database has no gcell grid"
}
$block setMaxRoutingLayer [$tech getRoutingLayerCount]
set units [$block getDbUnitsPerMicron]

set changed {}
foreach list {eco2_nets.txt eco2_patched.txt} {
    set file [open $dir/$list]
    foreach name [split [string trim [read $file]] "\n"] {
        if {$name ne ""} {
            dict set changed $name 1
        }
    }
    close $file
}

# One box for each changed net's wiring, grown by a micron, merged where
# they overlap
set boxes {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name in the spliced database"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set x0 ""
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {$x0 eq ""} {
                lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            } else {
                set x0 [expr {min($x0, [$shape xMin])}]
                set y0 [expr {min($y0, [$shape yMin])}]
                set x1 [expr {max($x1, [$shape xMax])}]
                set y1 [expr {max($y1, [$shape yMax])}]
            }
        }
    }
    if {$x0 eq ""} {
        fail "$name has a wire with no shape"
    }
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set merged 1
while {$merged} {
    set merged 0
    set out {}
    foreach box $boxes {
        set joined 0
        for {set i 0} {$i < [llength $out]} {incr i} {
            lassign [lindex $out $i] a0 b0 a1 b1
            lassign $box x0 y0 x1 y1
            if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
                lset out $i [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
                set joined 1
                set merged 1
                break
            }
        }
        if {!$joined} {
            lappend out $box
        }
    }
    set boxes $out
}

# Check each box and keep the markers that name a changed net and lie clear
# of the box's edge, where the check cuts shapes
set faults {}
set index 0
foreach box $boxes {
    incr index
    set report $dir/eco2_corners_${round}_$index.rpt
    file delete $report
    drt::check_drc -box $box -output_file $report
    if {![file exists $report]} {
        fail "the check of box $index ($box) wrote no report"
    }
    lassign $box x0 y0 x1 y1
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set count 0
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^violation type: (.*)$} $line -> type]} {
            fail "$report line [expr {$i + 1}] unparsed: $line"
        }
        set srcs_line [lindex $lines [expr {$i + 1}]]
        set bbox_line [lindex $lines [expr {$i + 2}]]
        if {![regexp {^\s*srcs:(.*)$} $srcs_line -> srcs]} {
            fail "$report line [expr {$i + 2}] unparsed: $srcs_line"
        }
        if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                $bbox_line -> m0 n0 m1 n1 layer]} {
            fail "$report line [expr {$i + 3}] unparsed: $bbox_line"
        }
        incr i 2
        incr count
        set nets {}
        foreach src $srcs {
            if {[regexp {^net:(.*)$} $src -> name] && [dict exists $changed $name]} {
                lappend nets $name
            }
        }
        if {![llength $nets]} {
            continue
        }
        set m0 [expr {round($m0 * $units)}]
        set n0 [expr {round($n0 * $units)}]
        set m1 [expr {round($m1 * $units)}]
        set n1 [expr {round($n1 * $units)}]
        if {$m0 < $x0 + $inside || $n0 < $y0 + $inside || $m1 > $x1 - $inside || $n1 > $y1 - $inside} {
            continue
        }
        lappend faults [list $type $layer $m0 $n0 $m1 $n1 [string trim $srcs]]
    }
    puts "eco2_corners: round $round box $index ($box) $count markers"
}
set faults [lsort -unique $faults]

# Keep the held nets of each fault as regular wiring, or grow the fault into
# an obstruction
set file [open $dir/eco2_regular.txt]
set regular [split [string trim [read $file]] "\n"]
close $file
set added {}
set file [open $dir/eco2_blocks.txt a]
foreach fault $faults {
    lassign $fault type layer m0 n0 m1 n1 srcs
    if {[$tech findLayer $layer] eq "NULL"} {
        fail "marker on unknown layer $layer"
    }
    set held {}
    foreach src $srcs {
        if {[regexp {^net:(.*)$} $src -> name] && ![dict exists $changed $name]} {
            # The report gives names without the escapes of the database
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
            }
            if {$net eq "NULL"} {
                fail "marker names an unknown net $name"
            }
            lappend held [$net getName]
        }
    }
    if {[llength $held]} {
        set action "kept as regular wiring: [join $held { }]"
        foreach name $held {
            if {$name ni $regular && $name ni $added} {
                lappend added $name
            }
        }
    } else {
        set action "obstruction"
        puts $file [list $layer [expr {$m0 - $grow}] [expr {$n0 - $grow}] [expr {$m1 + $grow}] [expr {$n1 + $grow}] $round $type]
    }
    puts [format "eco2_corners: round %s fault %s on %s at %.3f %.3f um: %s; %s" \
        $round $type $layer [expr {$m0 / double($units)}] [expr {$n0 / double($units)}] $srcs $action]
}
close $file
set file [open $dir/eco2_regular.txt a]
foreach name $added {
    puts $file $name
}
close $file
puts "eco2_corners: round $round [llength $boxes] boxes, [llength $faults] faults of the change, [llength $added] held nets added to the regular wiring"
if {[llength $faults]} {
    exit 3
}
exit 0
