# Change 1.1 functional ECO

# Load the released block and its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_8_eco1_in.odb 5_8_eco1_in.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_8_eco1_in.spef
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set counts [dict create registers 0 cells 0 endpoints 0 removed 0 delays 0 lockups 0 links 0 ties 0]

# Record the released cells and the pin count of each net
foreach inst [$block getInsts] {
    set released([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [llength [$net getITerms]]
}
set touch_before {}
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
        lappend touch_before $object
    }
}

# Free the fill sites and start incremental routing
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc eco_is_buffer {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    return [expr {$cell ne "" && [get_property [lindex $cell 0] is_buffer]}]
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Worst hold slack at an input port, in ps
# The report's body runs at the global level, so the port goes there too.
proc eco_input_hold {port} {
    set ::eco_hold_port $port
    sta::with_output_to_variable report {
        report_checks -from [get_ports $::eco_hold_port] -path_delay min -format full -digits 2
    }
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
            return $value
        }
    }
    return ""
}

# Read the patch description
set patch_file $::env(BEVP_ECO_PATCH)
set patch_registers {}
set patch_cells {}
set patch_endpoints {}
set handle [open $patch_file]
foreach line [split [read $handle] "\n"] {
    set words [split $line " "]
    switch [lindex $words 0] {
        register { lappend patch_registers [lrange $words 1 end] }
        cell { lappend patch_cells [lrange $words 1 end] }
        endpoint { lappend patch_endpoints [lrange $words 1 end] }
        "" {}
        default { utl::error FLW 962 "eco1: unread line in $patch_file: $line" }
    }
}
close $handle
puts "eco1: [llength $patch_registers] registers, [llength $patch_cells] cells and [llength $patch_endpoints] endpoints in the patch"

# Find or make the net of a patch reference
proc eco_net {reference} {
    global block db counts
    lassign [split $reference :] kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        reg - new {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 963 "eco1: no register $name in the block"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set net [[$block findBTerm $name] getNet]
            set loads [lmap iterm [$net getITerms] {$iterm getInst}]
            if {[llength $loads] == 1 && [eco_is_buffer [lindex $loads 0]]} {
                set net [[[lindex $loads 0] findITerm Y] getNet]
            }
            return $net
        }
        tie - const {
            if {$kind eq "const"} {
                set pin [expr {$name ? "H" : "L"}]
                set name [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            }
            set index [dict get $counts ties]
            set tie [odb::dbInst_create $block [$db findMaster $name] eco1_tie_$index]
            set net [odb::dbNet_create $block eco1_tie_${index}_net]
            [$tie findITerm $pin] connect $net
            dict incr counts ties
            return $net
        }
    }
    utl::error FLW 964 "eco1: unknown reference $reference"
}

# Name the clock behind a clock net
proc eco_clock_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[$inst getName] eq "u_clocks.u_aclk_gate.u_icg"} {
            return aclk
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$net getName]
        }
    }
    return none
}

# Add the new registers as scan flops
# Each joins the leaf clock net of the register of its own clock gate that
# lies nearest the middle of that gate's registers, and starts at its place.
set new_registers {}
foreach entry $patch_registers {
    set name [lindex $entry 0]
    set master [lindex $entry 1]
    set peers [lrange $entry 2 end]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        utl::error FLW 965 "eco1: $name is a $master, which has no scan twin"
    }
    set sum_x 0
    set sum_y 0
    set placed {}
    foreach peer $peers {
        set inst [$block findInst $peer]
        if {$inst eq "NULL"} {
            continue
        }
        lassign [eco_center $inst] x y
        incr sum_x $x
        incr sum_y $y
        lappend placed [list $inst $x $y]
    }
    if {![llength $placed]} {
        utl::error FLW 966 "eco1: no register of the clock of $name is in the block"
    }
    set middle_x [expr {$sum_x / [llength $placed]}]
    set middle_y [expr {$sum_y / [llength $placed]}]
    set best ""
    foreach item $placed {
        lassign $item inst x y
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    set peer [lindex $best 0]
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$flop findITerm CLK] connect [[$peer findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$peer findITerm SE] getNet]
    $flop setLocation {*}[$peer getLocation]
    $flop setPlacementStatus PLACED
    lappend new_registers [list $flop $peer]
    dict incr counts registers
    puts "eco1: register $name on the clock net [[[$peer findITerm CLK] getNet] getName] of [$peer getName]"
}

# Copy the changed cones
set new_cells {}
foreach entry $patch_cells {
    set cell [odb::dbInst_create $block [$db findMaster [lindex $entry 1]] [lindex $entry 0]]
    foreach connection [lrange $entry 2 end] {
        lassign [split $connection =] pin reference
        [$cell findITerm $pin] connect [eco_net $reference]
    }
    lappend new_cells $cell
    dict incr counts cells
}

# Rewire the register inputs
set old_drivers {}
foreach entry $patch_endpoints {
    lassign $entry name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set driver [$old getFirstOutput]
        if {$driver ne "NULL"} {
            lappend old_drivers [[$driver getInst] getName]
        }
        $iterm disconnect
    }
    $iterm connect [eco_net $reference]
    dict incr counts endpoints
}

# Remove the gates that drive nothing now
# The sweep starts at the old drivers of the rewired inputs and walks back
# through their fan-in. Registers, macros and clock cells stay.
set work $old_drivers
set removed_names {}
while {[llength $work]} {
    set inst [$block findInst [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$inst eq "NULL" || [$inst isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} $master]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            set used 1
        }
    }
    if {$used} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend work [[$driver getInst] getName]
            }
        }
        lappend inputs $net
    }
    lappend removed_names [$inst getName]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    dict incr counts removed
}

# Place each new cell at the middle of its placed neighbours
# Cells whose neighbours are all new take their places from a few passes.
proc eco_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst} {
                lappend points $neighbour
            }
        }
    }
    return $points
}
foreach cell $new_cells {
    set tentative([$cell getName]) ""
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach cell $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach neighbour [eco_neighbours $cell] {
            set name [$neighbour getName]
            if {[info exists tentative($name)]} {
                if {$tentative($name) eq ""} {
                    continue
                }
                lassign $tentative($name) x y
            } else {
                lassign [eco_center $neighbour] x y
            }
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count} {
            set tentative([$cell getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
set core [$block getCoreArea]
foreach cell $new_cells {
    set place $tentative([$cell getName])
    if {$place eq ""} {
        utl::error FLW 967 "eco1: [$cell getName] has no placed neighbour"
    }
    lassign $place x y
    $cell setLocation [expr {max([$core xMin], min([$core xMax] - $micron, $x))}] \
        [expr {max([$core yMin], min([$core yMax] - $micron, $y))}]
    $cell setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[string match eco1_tie_* [$inst getName]] && [$inst getPlacementStatus] ne "PLACED"} {
        set load [lindex [[[lindex [$inst getITerms] 0] getNet] getITerms] end]
        $inst setLocation {*}[[$load getInst] getLocation]
        $inst setPlacementStatus PLACED
    }
}
puts "eco1: [dict get $counts registers] registers and [dict get $counts cells] cells added, [dict get $counts endpoints] inputs rewired, [dict get $counts removed] cells removed"

# Add delay at the AXI4-Lite inputs
# This runs once the changed cones are in, so that the delay cells stand in
# front of every load of each input, the copied gates included.
# The release's FF timing model shows the worst of these inputs 1.0 ps above
# its hold budget, because a model can't carry the common-path credit that
# flat timing gives them. Each timed input gets delay cells after its port
# buffer until its hold slack at FF has risen by 12 ps, so every input reads
# at least 10 ps in the model with 3 ps to spare. Their setup budget leaves
# hundreds of ps for this.
set delay_master [$db findMaster $::env(BEVP_ECO_DELAY_CELL)]
set delay_cells {}
set axi_inputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && [string match s_axi_* $name] && $name ne "s_axi_aresetn"} {
        lappend axi_inputs $name
    }
}
foreach port [lsort -dictionary $axi_inputs] {
    set start [eco_input_hold $port]
    if {$start eq ""} {
        continue
    }
    set loads [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {$iterm getInst}]
    if {[llength $loads] != 1 || ![eco_is_buffer [lindex $loads 0]]} {
        utl::error FLW 961 "eco1: $port does not drive one buffer"
    }
    set buffer [lindex $loads 0]
    set net [[$buffer findITerm Y] getNet]
    regsub -all {[^A-Za-z0-9_]} $port _ suffix
    set slack $start
    set added 0
    while {$slack - $start < 12.0} {
        if {$added == 4} {
            utl::error FLW 960 "eco1: $port gained only [format %.1f [expr {$slack - $start}]] ps of hold from four delay cells"
        }
        set cell [odb::dbInst_create $block $delay_master eco1_hold_${suffix}_$added]
        set delayed [odb::dbNet_create $block eco1_hold_${suffix}_${added}_net]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $delayed
            }
        }
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $delayed
        $cell setLocation {*}[eco_center $buffer]
        $cell setPlacementStatus PLACED
        lappend delay_cells $cell
        dict incr counts delays
        incr added
        set net $delayed
        set slack [eco_input_hold $port]
    }
    puts [format "eco1: %s hold %.1f ps at FF, %.1f ps after %d delay cells" $port $start $slack $added]
}

# Trace the released scan chains
# Each chain runs from its scan_in buffer through buffers, lockup latches and
# scan flops to its scan_out buffer. Every element is listed with the pin
# that takes the chain in.
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set out_buffer [$block findInst scan_out_buffer_$chain]
    set elements [list [list $out_buffer [$out_buffer findITerm A] out]]
    set net [[$out_buffer findITerm A] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 968 "eco1: chain $chain stops at net [$net getName]"
        }
        set inst [$driver getInst]
        if {[$inst getName] eq "scan_in_buffer_$chain"} {
            break
        }
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set iterm [$inst findITerm SI]
            set elements [linsert $elements 0 [list $inst $iterm [eco_clock_of [[$inst findITerm CLK] getNet]]]]
        } elseif {[string match DLL* $master]} {
            set iterm [$inst findITerm D]
            set elements [linsert $elements 0 [list $inst $iterm latch]]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            utl::error FLW 969 "eco1: chain $chain passes [$inst getName] ($master)"
        }
        set net [$iterm getNet]
    }
    lappend chains $elements
}
proc eco_length {elements} {
    return [llength [lsearch -all -index 2 -not -inline [lsearch -all -index 2 -not -inline $elements latch] out]]
}
puts "eco1: released chain lengths [lmap elements $chains {eco_length $elements}]"

# Stitch each new register into the shortest chain
# It goes ahead of the element that follows the nearest flop of its own clock
# in that chain. A chain with no flop of that clock takes it at its end,
# behind a lockup latch that opens on the low phase of the last flop's clock.
# The latch is placed at that flop, because halfway to the new flop its clock
# pin slewed to 92 ps at the end of a long leaf wire.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set link_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach item $new_registers {
    lassign $item flop peer
    set clock [eco_clock_of [[$flop findITerm CLK] getNet]]
    lassign [eco_center $flop] flop_x flop_y
    set lengths [lmap elements $chains {eco_length $elements}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set choice ""
    for {set chain 0} {$chain < 8} {incr chain} {
        if {[lindex $lengths $chain] != $shortest} {
            continue
        }
        set elements [lindex $chains $chain]
        for {set index 0} {$index < [llength $elements] - 1} {incr index} {
            lassign [lindex $elements $index] inst iterm element_clock
            if {$element_clock ne $clock} {
                continue
            }
            lassign [eco_center $inst] x y
            set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
            if {$choice eq "" || [lindex $choice 0] eq "end" || $distance < [lindex $choice 3]} {
                set choice [list after $chain [expr {$index + 1}] $distance]
            }
        }
        if {$choice eq ""} {
            set choice [list end $chain [expr {[llength $elements] - 1}] 0]
        }
    }
    lassign $choice how chain index
    set elements [lindex $chains $chain]
    lassign [lindex $elements $index] next next_iterm
    set feed [$next_iterm getNet]
    $next_iterm disconnect
    set inserted {}
    if {$how eq "end"} {
        set last [lindex $elements [expr {$index - 1}]]
        lassign $last last_inst
        if {[lindex $last 2] eq "latch" || [lindex $last 2] eq $clock} {
            utl::error FLW 970 "eco1: chain $chain ends on [$last_inst getName] of clock $clock"
        }
        set name scan_lockup_eco1_[dict get $counts lockups]
        set latch [odb::dbInst_create $block $latch_master $name]
        set latch_net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm D] connect $feed
        [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        $latch setLocation {*}[$last_inst getLocation]
        $latch setPlacementStatus PLACED
        dict incr counts lockups
        lappend inserted [list $latch [$latch findITerm D] latch]
        set feed $latch_net
        puts "eco1: lockup $name on chain $chain after [$last_inst getName] ([lindex $last 2] to $clock)"
    }
    [$flop findITerm SI] connect $feed
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $output
    }

    # Feed the released element through a new buffer
    # Hold repair can't insert a buffer in front of a kept cell alone, so the
    # new link ends on a buffer of its own that the repair may pad.
    set name scan_buffer_eco1_[dict get $counts links]
    set link [odb::dbInst_create $block $link_master $name]
    set link_net [odb::dbNet_create $block ${name}_net]
    [$link findITerm A] connect $output
    [$link findITerm Y] connect $link_net
    $link setLocation {*}[$next getLocation]
    $link setPlacementStatus PLACED
    dict incr counts links
    $next_iterm connect $link_net
    lappend inserted [list $flop [$flop findITerm SI] $clock]
    lset chains $chain [linsert $elements $index {*}$inserted]
    puts "eco1: [$flop getName] on chain $chain ahead of [$next getName]"
}
set lengths [lmap elements $chains {eco_length $elements}]
puts "eco1: chain lengths $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    utl::error FLW 971 "eco1: chain lengths differ by more than one flop"
}

# Tie supplies of the new cells
global_connect

# Legalize the new cells with every released cell locked
proc eco_legalize {} {
    global block released
    set locked {}
    foreach inst [$block getInsts] {
        if {[info exists released([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
eco_legalize

# Repair the new nets
# Cells copied from synthesis have seen no repair. The released cells and the
# nets that join only released cells as before are kept out of it, so that
# only new cells are sized or buffered. The rewired registers stay free,
# because a hold buffer in front of a kept cell can't be inserted.
set rewired {}
foreach entry $patch_endpoints {
    dict set rewired [lindex $entry 0] 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists released($name)] && ![dict exists $rewired $name]} {
        $inst setDoNotTouch 1
    }
}
foreach cell $delay_cells {
    $cell setDoNotTouch 1
}
foreach net [$block getNets] {
    set name [$net getName]
    set kept [expr {[$net getSigType] eq "CLOCK"
        || ([info exists pins_before($name)] && $pins_before($name) == [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        if {![info exists released([[$iterm getInst] getName])]} {
            set kept [expr {[$net getSigType] eq "CLOCK"}]
            break
        }
    }
    if {$kept} {
        $net setDoNotTouch 1
    }
}
# Setup and hold are repaired after routing, on extracted wires, by the
# released electrical ECO.
estimate_parasitics -placement
repair_design -verbose
eco_legalize

# Drop the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists released($name)] && $released($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists pins_before($name)] && $pins_before($name) != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco1: [dict size $touched] nets to route"

# Route the new and touched nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco1.rpt -verbose 1

# Report what changed
set added 0
foreach inst [$block getInsts] {
    if {![info exists released([$inst getName])]} {
        incr added
    }
}
puts "eco1: $added cells added, [dict get $counts removed] removed, [dict get $counts delays] hold delay cells, [dict get $counts lockups] lockup latches, [dict size $touched] nets routed"

# Hand back the dont_touch marks of the released block
# The electrical ECO must be free to put hold buffers in front of released
# cells. Only the AXI4-Lite delay cells keep the mark, so that no repair
# takes them out.
foreach object [concat [$block getInsts] [$block getNets]] {
    $object setDoNotTouch 0
}
foreach object [concat $touch_before $delay_cells] {
    $object setDoNotTouch 1
}

# List the removed cells for the sign-off's frozen check
set handle [open $::env(RESULTS_DIR)/eco1_removed.txt w]
puts $handle [join [lsort $removed_names] "\n"]
close $handle

# List the new clock sinks too
set handle [open $::env(RESULTS_DIR)/eco1_sinks.txt w]
foreach inst [$block getInsts] {
    if {![info exists released([$inst getName])] && [regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} {
        puts $handle [$inst getName]
    }
}
close $handle

# Hand the block to the electrical ECO
orfs_write_db $::env(RESULTS_DIR)/5_9_eco_in.odb
