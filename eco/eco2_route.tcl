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

# Hold every other routed net as special wiring
# The router then sees their wires as fixed shapes and cannot move them, the
# clock trunks included. The shapes are copied one by one, vias at their
# origins, so the held wiring is the 1.3 wiring exactly.
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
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
puts "eco2_route: $held nets held as special wiring ($shapes shapes), [dict size $changed] nets to route"

# Check that only the changed nets are left to route
set open {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && ![dict exists $changed [$net getName]]} {
        lappend open [$net getName]
    }
}
if {[llength $open]} {
    error "eco2_route: [llength $open] unrouted nets outside the change, first [lindex $open 0]"
}

# Route the changed nets with the flow's layers
source $::env(FASTROUTE_TCL)
global_route -verbose
detailed_route -output_drc $dir/eco2_route_drc.rpt -verbose 1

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
write_def $dir/eco2_scratch.def
