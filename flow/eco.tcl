# Electrical ECO on the routed block

# Load the routed block and its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco_in.odb 5_9_eco_in.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_9_eco_in.spef
set block [ord::get_db_block]
set db [ord::get_db]

# Record each cell's master and place
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Count each net's pins before the edits
foreach net [$block getNets] {
    set pins_before([$net getName]) [llength [$net getITerms]]
}

# Find the pins over their slew limit
# The flow's repair judged slew with estimated wires. The extracted ones are
# longer on a few nets, so the limits are checked again here.
set report [sta::with_output_to_variable text {
    report_check_types -max_slew -violators
}]
set slow_drivers {}
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set slow_drivers [[sta::sta_to_db_inst [$driver instance]] getName] 1
    }
}
puts "eco: [dict size $slow_drivers] drivers of nets over their slew limit"

# Find the clock leaf nets with slow edges
# The limit on register clock pins is 60 ps at the typical corner. The slew
# at the slow corner is higher on every net, so it is held to 60 ps here.
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > 60.0} {
        # Keep the database's name, which escapes brackets where the timer's does not
        set net [get_nets -of_objects $pin]
        dict set slow_leaves [[sta::sta_to_db_net $net] getName] 1
    }
}
puts "eco: [dict size $slow_leaves] clock nets with a register clock pin over 60 ps"

# Start incremental routing before any edit
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Size up each slow driver
# A drive strength at least three times the old one is taken from the same
# family and threshold voltage, or the strongest there is where none is that
# large. Sizes with an f suffix count too: above x5, the buffers are x6f,
# x12f and x16f.
foreach name [dict keys $slow_drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*x)([0-9]+)f?(_ASAP7_75t_[A-Z]+)$} $master -> stem size flavor]} {
        puts "eco: no larger size for $name ($master)"
        continue
    }
    set chosen ""
    set strongest ""
    foreach larger {3 4 5 6 8 10 11 12 13 16 24} {
        if {$larger <= $size} {
            continue
        }
        foreach suffix {"" f} {
            set candidate [$db findMaster ${stem}${larger}${suffix}${flavor}]
            if {$candidate eq "NULL"} {
                continue
            }
            set strongest $candidate
            if {$chosen eq "" && $larger >= 3 * $size} {
                set chosen $candidate
            }
        }
    }
    if {$chosen eq ""} {
        set chosen $strongest
    }
    if {$chosen eq ""} {
        puts "eco: no larger size for $name ($master)"
        continue
    }
    $inst swapMaster $chosen
    puts "eco: $name from $master to [$chosen getName]"
}

# Split each slow clock leaf in two
# A copy of the leaf buffer, fed from the same net and placed at the middle
# of its sinks, takes the half of the sinks farther along the net's longer
# side.
set split_count 0
foreach name [dict keys $slow_leaves] {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [$box xMin] [$box yMin]]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set up [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -integer -index [expr {$across >= $up ? 1 : 2}] $sinks]
    set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set copy [odb::dbInst_create $block [$driver getMaster] eco_clock_split_$split_count]
    set copy_net [odb::dbNet_create $block eco_clock_split_${split_count}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach sink $moved {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    puts "eco: $name split, [llength $moved] of [llength $sinks] sinks to [$copy getName]"
    incr split_count
}

# Buffer the ports that reach logic directly
# Every port that switches needs a buffer at its pin. A cell counts as a
# buffer by its Liberty function, so a hold buffer at a port serves too.
proc bevp_is_buffer {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    return [expr {$cell ne "" && [get_property [lindex $cell 0] is_buffer]}]
}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    # An input's loads must be buffers, and an output must have one
    # buffer as its driver and no other pin. Tied outputs never switch.
    set iterms [$net getITerms]
    set direct {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            set direct {}
            break
        }
        if {[$bterm getIoType] eq "INPUT" && ![bevp_is_buffer $inst]} {
            lappend direct $iterm
        }
        if {[$bterm getIoType] eq "OUTPUT" && ([llength $iterms] > 1 || ![bevp_is_buffer $inst])} {
            set direct $iterms
        }
    }
    if {![llength $direct]} {
        continue
    }
    regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ suffix
    set buffer [odb::dbInst_create $block $buffer_master eco_port_buffer_$suffix]
    set buffered [odb::dbNet_create $block eco_port_buffer_${suffix}_net]
    foreach iterm $direct {
        $iterm disconnect
        $iterm connect $buffered
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
    } else {
        [$buffer findITerm A] connect $buffered
        [$buffer findITerm Y] connect $net
    }
    set pin [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - $micron, [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - $micron, [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: buffer on [$bterm getName] for [llength $direct] pins"
}

# Repair, route and extract in rounds
# A round's repair sees no wire on the nets it makes, and the router moves
# some neighbouring wires, clock nets among them. On the routed database of
# run clean-1, hold repaired to 10 ps before routing read 3.1 ps after it,
# and 12 ps read 7.7 ps, then 8.3 ps in a second round. Hold is therefore
# repaired to 15 ps, and each round ends with an extraction. A second round
# follows if hold is still under 10 ps or setup under 0. Setup and hold are
# repaired after the structural edits above, so that they see the split
# clock leaves, the larger drivers and the port buffers.
for {set round 1} {$round <= 2} {incr round} {
    if {$round > 1} {
        # Record the cells and nets that the round starts from
        array unset before
        array unset pins_before
        foreach inst [$block getInsts] {
            set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
        foreach net [$block getNets] {
            set pins_before([$net getName]) [llength [$net getITerms]]
        }
        global_route -start_incremental
    }

    # Repair setup on the extracted wires
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup_before < 5.0} {
        repair_timing -setup -setup_margin 5 -verbose
    }
    puts [format "eco: round $round, worst setup slack %.1f ps before, %.1f ps after" $setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]]

    # Repair hold on the extracted wires
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$hold_before < 10.0} {
        repair_timing -hold -hold_margin 15 -verbose
    }
    puts [format "eco: round $round, worst hold slack %.1f ps before, %.1f ps after" $hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]]

    # Legalize only new and resized cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Drop the wires of every net whose pins changed or moved
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
    puts "eco: round $round, [dict size $touched] nets to route again"

    # Route the touched nets
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1

    # Extract the routed wires in a session of its own and judge the round
    # Extraction rewrites the database's wires in place. Written so, the
    # layout lost M2 shapes in the GDS in run clean-3, so this session's
    # database is written as it stands and extracted by another.
    set round_odb $::env(RESULTS_DIR)/5_9_eco_round$round.odb
    set round_spef $::env(RESULTS_DIR)/5_9_eco_round$round.spef
    orfs_write_db $round_odb
    exec env BEVP_EXTRACT_ODB=$round_odb BEVP_EXTRACT_SPEF=$round_spef \
        openroad -exit -no_splash -threads $::env(NUM_CORES) [file join [file dirname [info script]] eco_extract.tcl] \
        >@ stdout 2>@ stderr
    file delete $round_odb
    read_spef $round_spef
    set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: round %d extracted, worst setup slack %.1f ps, worst hold slack %.1f ps" $round $setup_after $hold_after]
    if {$setup_after >= 0.0 && $hold_after >= 10.0} {
        break
    }
}

# Fill and tie supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
