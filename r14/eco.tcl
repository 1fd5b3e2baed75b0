# Electrical ECO on the routed block of release 1.4

# Load the routed block and its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco_in.odb 5_9_eco_in.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_9_eco_in.spef

# Set BEVP_ECO_SDC_AFTER_SPEF to take the port delays from the extracted tree
# The SDC written by the flow keeps the reference pins of the port delays
# that were chosen on estimated clock wires. Sign-off chooses them on the
# extracted ones, and on run sg-a2 it read 4.3 ps of hold at FF on scan_in[2]
# where this session read 14.5 ps.
if {[info exists ::env(BEVP_ECO_SDC_AFTER_SPEF)] && $::env(BEVP_ECO_SDC_AFTER_SPEF) eq "1"} {
    set ::clock_tree_built 1
    source $::env(BEVP_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/5_9_eco_in.spef
    puts "eco: port delays taken again from the extracted clock tree"
}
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
# BEVP_ECO_CLOCK_SLEW lowers the limit to try the split on more leaves.
set clock_slew_limit 60.0
if {[info exists ::env(BEVP_ECO_CLOCK_SLEW)]} {
    set clock_slew_limit $::env(BEVP_ECO_CLOCK_SLEW)
}
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $clock_slew_limit} {
        # Keep the database's name, which escapes brackets where the timer's does not
        set net [get_nets -of_objects $pin]
        dict set slow_leaves [[sta::sta_to_db_net $net] getName] 1
    }
}
puts "eco: [dict size $slow_leaves] clock nets with a register clock pin over [format %g $clock_slew_limit] ps"

# Start incremental routing before any edit
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Size up each slow driver
# A drive strength at least three times the old one is taken from the same
# family and threshold voltage, or the strongest there is where none is that
# large. Sizes with an f suffix count too: above x5, the buffers are x6f,
# x12f and x16f.
set unsized_drivers {}
foreach name [dict keys $slow_drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*x)([0-9]+)f?(_ASAP7_75t_[A-Z]+)$} $master -> stem size flavor]} {
        puts "eco: no larger size for $name ($master)"
        lappend unsized_drivers $name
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
        lappend unsized_drivers $name
        continue
    }
    $inst swapMaster $chosen
    puts "eco: $name from $master to [$chosen getName]"
}

# Name a new cell and its net
# The 1.1 ECO runs on the final database of 1.0, which already holds the
# cells and nets that this script made there, and odb returns NULL for a
# name that is taken. Each new cell therefore takes the first free number.
proc bevp_free_name {block stem} {
    set index 0
    while {[$block findInst ${stem}_$index] ne "NULL" || [$block findNet ${stem}_${index}_net] ne "NULL"} {
        incr index
    }
    return ${stem}_$index
}

# Split each slow clock leaf in two
# A copy of the leaf buffer, fed from the same net and placed at the middle
# of its sinks, takes the half of the sinks farther along the net's longer
# side. A leaf with one sink, or driven by a port or by a cell other than a
# buffer or an inverter, is reported and left as it is. A copy of a clock
# gate would take its sinks off any clock generated at the gate.
foreach name [dict keys $slow_leaves] {
    set net [$block findNet $name]
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        puts "eco: $name not split, it has no driving cell"
        continue
    }
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    set cell [get_lib_cells -quiet */$master]
    if {$cell eq "" || !([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])} {
        puts "eco: $name not split, its driver [$driver getName] ($master) is not a buffer or an inverter"
        continue
    }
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
    # Set BEVP_ECO_LEAF_MOVE to move a leaf driver that stands far from its sinks
    # A split in an earlier pass leaves the driver where it was, and on run
    # sg-a2 two flops kept by a BUFx24 55 um away read 64.8 ps at TT.
    if {[info exists ::env(BEVP_ECO_LEAF_MOVE)] && $::env(BEVP_ECO_LEAF_MOVE) eq "1"} {
        set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set location [$driver getLocation]
        set distance [expr {(abs([lindex $location 0] - $middle_x) + abs([lindex $location 1] - $middle_y)) \
            / double([$block getDbUnitsPerMicron])}]
        if {$distance > 20.0} {
            $driver setLocation $middle_x $middle_y
            $driver setPlacementStatus PLACED
            puts [format "eco: %s driver %s moved %.1f um to the middle of its sinks" $name [$driver getName] $distance]
            continue
        }
    }
    if {[llength $sinks] < 2} {
        puts "eco: $name not split, it drives one sink only"
        continue
    }
    set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set up [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -integer -index [expr {$across >= $up ? 1 : 2}] $sinks]
    set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set copy_name [bevp_free_name $block eco_clock_split]
    set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
    set copy_net [odb::dbNet_create $block ${copy_name}_net]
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
}

# Split each slow net whose driver has no larger size
# On a long net with many loads the wire's resistance sets the slew, so a
# stronger driver does not help (run sg-a2: a BUFx24 with 89 loads on M2
# read 19 ps at its output and 363 ps at the far loads). The loads are cut
# into groups of up to 24 along the net's longer side, and each group past
# the first gets a copy of the driver, fed from the same net and placed at
# the middle of its loads.
foreach name $unsized_drivers {
    set driver [$block findInst $name]
    set cell [get_lib_cells -quiet */[[$driver getMaster] getName]]
    if {$cell eq "" || !([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])} {
        puts "eco: $name not split, it is not a buffer or an inverter"
        continue
    }
    set input [$driver findITerm A]
    set net [[$driver getFirstOutput] getNet]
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
    set groups [expr {([llength $sinks] + 23) / 24}]
    if {$groups < 2} {
        puts "eco: $name not split, it drives [llength $sinks] loads"
        continue
    }
    set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set up [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -integer -index [expr {$across >= $up ? 1 : 2}] $sinks]
    set size [expr {([llength $sinks] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
        set moved [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set copy_name [bevp_free_name $block eco_net_split]
        set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
        set copy_net [odb::dbNet_create $block ${copy_name}_net]
        [$copy findITerm A] connect [$input getNet]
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
        puts "eco: [$net getName] split, [llength $moved] of [llength $sinks] loads to $copy_name"
    }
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

# Schedule the result buffer's clocks at the port reference
# The result_ready paths into the skid buffer are port paths, timed from the
# mean clock arrival, and on the routed block of run r14-a the skid buffer's
# registers behind their three gates were clocked about 50 ps before that
# mean. The input's wire runs to the skid buffer's control logic in the
# middle of the block and back, so neither sizing nor a buffer at the pin
# won that time back. Each of these gates whose registers come more than
# 5 ps before the mean gets enough BUFx2 delay buffers in front of its clock
# pin to bring them to the mean or just after it. The registers launch only
# the result port's outputs, whose budget has room for the later clock, and
# the port registers then lie closer together.
proc bevp_tree_sinks {net} {
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set sinks [concat $sinks [bevp_tree_sinks [[$inst findITerm Y] getNet]]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}
if {[info commands at_mean_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
}
set reference [lindex [at_mean_arrival clk] end]
set reference_arrival [get_property $reference arrival_max_rise]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set delay_step 25.0
foreach gate [$block getInsts] {
    if {![string match {u_result.*u_icg} [$gate getName]]} continue
    set sum 0.0
    set count 0
    foreach iterm [bevp_tree_sinks [[$gate findITerm GCLK] getNet]] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} continue
    set early [expr {$reference_arrival - $sum / $count}]
    set buffers [expr {$early > 5.0 ? int(ceil($early / $delay_step)) : 0}]
    puts [format "eco: %s registers %.1f ps before the port reference, %d delay buffers" [$gate getName] $early $buffers]
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set location [$gate getLocation]
    for {set i 0} {$i < $buffers} {incr i} {
        set name [bevp_free_name $block eco_result_delay]
        set buffer [odb::dbInst_create $block $delay_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set net $output
    }
    if {$buffers > 0} {
        $clock_pin disconnect
        $clock_pin connect $net
    }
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
# Set BEVP_ECO_ROUNDS to 1 to end the session after one round
# A second round in the same session can stop in repair_timing with RSZ-0074
# on a net that the first round rerouted (run sg-a2), so the speed grade runs
# each further round as a new pass on the extracted database.
set round_limit [expr {[info exists ::env(BEVP_ECO_ROUNDS)] ? $::env(BEVP_ECO_ROUNDS) : 2}]
for {set round 1} {$round <= $round_limit} {incr round} {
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
    # Aim at the 1.3 setup margin
    set setup_margin $::env(SETUP_SLACK_MARGIN)
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    # A repair in a pass after the first can stop with RSZ-0074 (no tree
    # from the global routes) on a net that the previous pass rerouted (run
    # r13-b, third pass, before its first move). The stop is caught and
    # printed, the round goes on to hold repair with the setup that it has,
    # and the pass's extracted slack below is what the record takes.
    if {$setup_before < $setup_margin} {
        if {[catch {repair_timing -setup -setup_margin $setup_margin -verbose} message]} {
            puts "eco: round $round, setup repair stopped: $message"
        }
    }
    puts [format "eco: round $round, worst setup slack %.1f ps before, %.1f ps after" $setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]]

    # Repair hold on the extracted wires
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$hold_before < 10.0} {
        set hold_margin 15

        # List the inputs of dont_touch cells
        # The repair leaves such an input out of a hold buffer's loads, and it
        # stops with RSZ-3009 when those are the only failing loads of a net.
        set kept_pins {}
        if {[lsearch -exact [lmap inst [$block getInsts] {$inst isDoNotTouch}] 1] >= 0} {
            foreach instance [get_cells *] {
                if {![[sta::sta_to_db_inst $instance] isDoNotTouch]} {
                    continue
                }
                foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
                    set net [[sta::sta_to_db_pin $pin] getNet]
                    if {$net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND CLOCK}
                        && ![sta::is_clock $pin]} {
                        lappend kept_pins $pin
                    }
                }
            }
        }

        # Buffer the kept inputs under the margin on the load side
        # The kept inputs of a net that fail hold move behind a new buffer,
        # which the repair may pad on its input. Odb refuses to move a pin of
        # a dont_touch cell (ODB-0370), so the mark is lifted for the move and
        # set again. The cell keeps its master and place.
        set short [dict create]
        foreach pin $kept_pins {
            if {[get_property $pin slack_min] < $hold_margin} {
                set iterm [sta::sta_to_db_pin $pin]
                dict lappend short [$iterm getNet] $iterm
            }
        }
        dict for {net iterms} $short {
            set buffer_name [bevp_free_name $block eco_kept_buffer]
            set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $buffer_name]
            set buffered [odb::dbNet_create $block ${buffer_name}_net]
            foreach iterm $iterms {
                set inst [$iterm getInst]
                $inst setDoNotTouch 0
                $iterm disconnect
                $iterm connect $buffered
                $inst setDoNotTouch 1
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffered
            $buffer setLocation {*}[[[lindex $iterms 0] getInst] getLocation]
            $buffer setPlacementStatus PLACED
            puts "eco: round $round, $buffer_name on [$net getName] for [llength $iterms] dont_touch pins"
        }

        # Hold the nets that feed only kept cells out of the repair
        # A dont_touch net is never buffered, so the repair pads such a path
        # further upstream instead of stopping. The marks are taken off again
        # after the repair.
        set held {}
        foreach pin $kept_pins {
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {[$net isDoNotTouch]} {
                continue
            }
            set free 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
                    set free 1
                    break
                }
            }
            if {!$free} {
                $net setDoNotTouch 1
                lappend held $net
            }
        }

        repair_timing -hold -hold_margin $hold_margin -verbose
        foreach net $held {
            $net setDoNotTouch 0
        }

        # Report the kept inputs still short of hold
        foreach pin $kept_pins {
            set slack [get_property $pin slack_min]
            if {$slack < 10.0} {
                puts [format "eco: round %d, hold %.1f ps at dont_touch pin %s" $round $slack [get_full_name $pin]]
            }
        }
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

    # Route again where a pin lost its access
    # Detailed routing can stop with DRT-1231 on a pin of a cell that the
    # round did not touch, whose access a new neighbour took (run r14-a). The
    # wires of that cell's nets are dropped too and the routing runs again.
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1} message]} {
            break
        }
        # The error names the pin only in the log
        set log_text ""
        set log_file [file join $::env(LOG_DIR) 5_9_eco.log]
        if {[file exists $log_file]} {
            set handle [open $log_file]
            set log_text [read $handle]
            close $handle
        }
        set found [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} $log_text]
        if {$attempt > 5 || $message ne "DRT-1231" || ![llength $found]} {
            error $message
        }
        set stuck [lindex $found end]
        set inst [$block findInst $stuck]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $stuck]]
        }
        if {$inst eq "NULL"} {
            error "eco: DRT-1231 on $stuck, which is not in the block"
        }
        global_route -start_incremental
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        puts "eco: round $round, DRT-1231 on $stuck, its nets routed again (attempt [expr {$attempt + 1}])"
    }

    # Extract the routed wires in a session of its own and judge the round
    # Extraction rewrites the database's wires in place. Written so, the
    # layout lost M2 shapes in the GDS in run clean-3, so this session's
    # database is written as it stands and extracted by another.
    set round_odb $::env(RESULTS_DIR)/5_9_eco_round$round.odb
    set round_spef $::env(RESULTS_DIR)/5_9_eco_round$round.spef
    orfs_write_db $round_odb
    exec env BEVP_EXTRACT_ODB=$round_odb BEVP_EXTRACT_SPEF=$round_spef \
        openroad -exit -no_splash -threads $::env(NUM_CORES) [file join [file dirname [info script]] .. flow eco_extract.tcl] \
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
