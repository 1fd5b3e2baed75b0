# Routing of the metal change in a scratch session

# Read the patched design from DEF
# A session that starts from the database stops when its nets are made
# special, so this one starts from the DEF of the patched database.
set dir $::env(BEVP_ECO2_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $dir/eco2_edit.def
set block [ord::get_db_block]

set file [open $dir/eco2_nets.txt]
set changed {}
foreach name [split [string trim [read $file]] "\n"] {
    dict set changed $name 1
}
close $file

# Held nets at faults of earlier rounds stay regular wiring
# The router keeps corner spacing (LEF58_CORNERSPACING) to regular wires but
# not to special wiring. eco/eco2_corners.tcl lists in eco2_regular.txt each
# held net that it found at a fault of the change; in this round such a net
# keeps its regular wiring. It gets no route guide, so the router does not
# route it again, but it may add a patch to it, so its wiring is compared
# after routing below.
proc wire_text {wire} {
    set text {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend text [list [$via getName] {*}[$shape getViaXY]]
            } else {
                lappend text [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return [lsort $text]
}
set regular {}
set file [open $dir/eco2_regular.txt]
foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net isSpecial] || [dict exists $changed $name]} {
        error "eco2_route: $name is no routed held net"
    }
    dict set regular $name [wire_text [$net getWire]]
}
close $file

# Hold every other routed net as special wiring
# The router then sees their wires as fixed shapes and cannot move them, the
# clock trunks included. The shapes are copied one by one, vias at their
# origins, so the held wiring is the 1.3 wiring exactly.
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [dict exists $regular [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco2_route: $held nets held as special wiring ($shapes shapes), [dict size $regular] held nets kept as regular wiring, [dict size $changed] nets to route"

# Check that only the changed nets are left to route
set open {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && ![dict exists $changed [$net getName]] && ![dict exists $regular [$net getName]]} {
        lappend open [$net getName]
    }
}
if {[llength $open]} {
    error "eco2_route: [llength $open] unrouted nets outside the change, first [lindex $open 0]"
}

# Obstructions at the faults that the rule check of earlier rounds found
# eco/eco2_corners.tcl writes them, one line each: layer, box in database
# units, round and rule. They live in this scratch session only; the splice
# copies nothing but the changed nets' wiring.
set blocks 0
if {[file exists $dir/eco2_blocks.txt]} {
    set file [open $dir/eco2_blocks.txt]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign $line name x0 y0 x1 y1
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
            error "eco2_route: obstruction on unknown layer $name"
        }
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        incr blocks
    }
    close $file
}
puts "eco2_route: $blocks obstructions from the rule check"

# Route the changed nets with the flow's layers
source $::env(FASTROUTE_TCL)
global_route -verbose
foreach name [dict keys $regular] {
    set net [$block findNet $name]
    if {[llength [$net getGuides]]} {
        error "eco2_route: global routing gave the held net $name a route guide"
    }
}
file delete $dir/eco2_route_drc.rpt
detailed_route -output_drc $dir/eco2_route_drc.rpt -verbose 1

# The router's markers after its last iteration
# A marker that names a changed net fails the round. A marker among held
# nets alone (held wiring kept as regular wiring can show the router a
# marker that it cannot mend without a route guide) is listed and left to
# the rule check of the spliced database.
if {![file exists $dir/eco2_route_drc.rpt]} {
    error "eco2_route: the router wrote no marker report"
}
set file [open $dir/eco2_route_drc.rpt]
set lines [split [read $file] "\n"]
close $file
set own 0
set others 0
foreach line $lines {
    if {[string trim $line] eq "" || [regexp {^violation type:} $line] || [regexp {^\s*bbox = } $line]} {
        continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> srcs]} {
        error "eco2_route: unparsed marker line: $line"
    }
    set mine 0
    foreach src $srcs {
        if {[regexp {^net:(.*)$} $src -> name] && ([dict exists $changed $name]
                || [dict exists $changed [string map [list "\[" "\\\[" "\]" "\\\]"] $name]])} {
            set mine 1
        }
    }
    if {$mine} {
        incr own
        puts "eco2_route: marker on the change: $srcs"
    } else {
        incr others
        puts "eco2_route: marker among held nets: $srcs"
    }
}
puts "eco2_route: $own router markers on the change, $others among held nets"
if {$own} {
    error "eco2_route: the router left $own markers on the change"
}

# Report each routed net
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco2_route: $name is not routed"
        }
        puts "eco2_route: $name has one pin and no wire"
        continue
    }
    set length 0
    set vias 0
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                incr vias
            } else {
                incr length [expr {max([$shape getDX], [$shape getDY])}]
            }
        }
    }
    puts [format "eco2_route: %s %.2f um, %d vias" $name [expr {$length / double([$block getDbUnitsPerMicron])}] $vias]
}
# Nets held as regular wiring whose wiring the router changed (patches)
set patched {}
foreach name [lsort [dict keys $regular]] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "eco2_route: the router removed the wiring of the held net $name"
    }
    if {[wire_text $wire] ne [dict get $regular $name]} {
        lappend patched $name
        puts "eco2_route: the router changed the held net $name"
    }
}
set file [open $dir/eco2_patched.txt w]
foreach name $patched {
    puts $file $name
}
close $file
puts "eco2_route: [llength $patched] held nets changed by the router"
write_def $dir/eco2_scratch.def
