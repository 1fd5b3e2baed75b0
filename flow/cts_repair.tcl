# Timing repair after the clock tree

# Read the SDC again
# Port delays now count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(BEVP_SDC)
estimate_parasitics -placement

# Delay the gates whose registers arrive early
# The gate tree of cts_setup.tcl reaches every gate at about the same time,
# but the subtrees behind the gates differ (one level for an SRAM, three for
# the 531 registers of the accumulator). Each gate whose sinks arrive more
# than half a buffer before the mean of the ungated registers gets buffers
# in front of its clock pin. Two rounds, each measured at the slow corner's
# arrivals, take the remainder to within a buffer's delay.
set block [ord::get_db_block]
proc bevp_tree_sinks {net} {
    set sinks {}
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
proc bevp_mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival == 0} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0.0}]
}
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_count 0
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set target [bevp_mean_arrival [bevp_tree_sinks [$block findNet bevp_clk_regs_net]]]
    # The delay of one buffer, from the first delay buffer of the last round
    set step 18.0
    foreach inst [$block getInsts] {
        if {[string match bevp_gate_delay_* [$inst getName]]} {
            set in [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]
            set out [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
            set step [expr {max(8.0, $out - $in)}]
            break
        }
    }
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        set early [expr {$target - [bevp_mean_arrival [bevp_tree_sinks $gated]]}]
        set count [expr {int(floor($early / $step + 0.5))}]
        if {$count <= 0} continue
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        set box [$gate getBBox]
        for {set i 0} {$i < $count} {incr i} {
            set name bevp_gate_delay_$delay_count
            incr delay_count
            set buffer [odb::dbInst_create $block $delay_master $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            set net $output
        }
        $clock_pin disconnect
        $clock_pin connect $net
        puts [format "cts_repair: round %d, %s %.1f ps early, %d buffers of %.1f ps" $round [$gate getName] $early $count $step]
    }
}
puts "cts_repair: $delay_count gate delay buffers"

# Read the SDC again, since the mean arrival moved
source $::env(BEVP_SDC)
estimate_parasitics -placement

# Repair, legalize and tie the new cells' supplies
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Put the clk trunk on a double width and spacing rule
# The trunk is every clk net from the port down to the last level of buffers
# that drives only buffers. Leaf nets keep the default rule. M5 keeps its
# own width and takes double spacing only, because a double-width M5 wire
# meeting a via from M4 is not a rectangle, which the RECTONLY rule of M5
# forbids (30 markers left after detailed routing in the first full pass).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set widths {}
set spacings {}
foreach {name factor} {M5 1 M6 2 M7 2} {
    set layer [$tech findLayer $name]
    set width [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    set spacing [expr {[$layer getPitch] / double([$tech getDbUnitsPerMicron]) - $width}]
    lappend widths $name [expr {$factor * $width}]
    lappend spacings $name [expr {2 * $spacing}]
}
create_ndr -name bevp_clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule bevp_clock_trunk]

# Walk the trunk from the clk port
set trunk {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $buffers] != [llength [$net getITerms]] - ([$net getFirstOutput] ne "NULL")} {
        continue
    }
    lappend trunk $net
    foreach buffer $buffers {
        set output [[$buffer getFirstOutput] getNet]
        if {$output ne "NULL"} {
            lappend pending $output
        }
    }
}
# Assign the rule
foreach net $trunk {
    $net setNonDefaultRule $trunk_rule
}
puts "cts_repair: [llength $trunk] trunk nets on bevp_clock_trunk"
