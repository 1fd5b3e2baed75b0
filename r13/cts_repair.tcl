# Timing repair after the clock tree, with the bank clocks scheduled early

# Read the SDC again
# Port delays now count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(BEVP_SDC)
estimate_parasitics -placement

# Balance the gated branches against the register tree
# The gate tree of cts_setup.tcl reaches every gate at about the same time,
# but the subtrees behind the gates differ (one level for an SRAM, three or
# four for the 128 to 531 registers of the gather lanes and the
# accumulator), and the tree builder moves each gate to the middle of its
# registers, away from its branch buffer. A gate cannot be made earlier, so
# the target is the midpoint between the mean of the ungated registers and
# that of the latest register group (the gather feature registers, about
# 60 ps after the ungated mean at the slow corner), which halves the spread
# that the port registers see. The register tree
# and every gate whose sinks arrive more than half a buffer before the
# target get buffers in front of them. Three rounds, each measured at the
# slow corner's arrivals, take the remainder to within half a buffer's delay.
set block [ord::get_db_block]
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

# Put a chain of delay buffers in front of a clock pin
proc bevp_delay_chain {block master clock_pin count location} {
    set net [$clock_pin getNet]
    for {set i 0} {$i < $count} {incr i} {
        set name bevp_gate_delay_$::bevp_delay_count
        incr ::bevp_delay_count
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $clock_pin disconnect
    $clock_pin connect $net
}

# Measure the delay of one chain buffer
# A BUFx4 in a chain takes 25 to 40 ps at the slow corner, more than its
# delay into a light load, so the step is read from the chains already built,
# and each round inserts only the whole buffers that fit below the target.
proc bevp_chain_step {block} {
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match bevp_gate_delay_* [$inst getName]]} continue
        set in [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]
        set out [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
        set load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins "[$inst getName]/Y"]] -filter "direction == input"]
        if {[llength $load] == 1} {
            set out [get_property $load arrival_max_rise]
        }
        set total [expr {$total + $out - $in}]
        incr count
    }
    return [expr {$count ? max(8.0, $total / $count) : 30.0}]
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::bevp_delay_count 0
set register_root [$block findInst bevp_clk_regs]
set register_net [$block findNet bevp_clk_regs_net]
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set ungated [bevp_mean_arrival [bevp_tree_sinks $register_net]]

    # Set the target from the arrivals before any delay
    if {$round == 0} {
        set latest $ungated
        set latest_gate bevp_clk_regs
        foreach gate [$block getInsts] {
            if {![string match ICG* [[$gate getMaster] getName]]} continue
            set gated [[$gate findITerm GCLK] getNet]
            if {$gated eq "NULL"} continue
            set sinks [bevp_tree_sinks $gated]
            if {[llength $sinks] < 2} continue
            set mean [bevp_mean_arrival $sinks]
            if {$mean > $latest} {
                set latest $mean
                set latest_gate [$gate getName]
            }
        }
        set target [expr {($ungated + $latest) / 2}]
        puts [format "cts_repair: ungated mean %.1f ps, latest group %.1f ps behind %s, target %.1f ps" \
            $ungated $latest $latest_gate $target]
    }
    set step [bevp_chain_step $block]

    # Measure every gate before any insertion of this round
    set means {}
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        dict set means [$gate getName] [bevp_mean_arrival [bevp_tree_sinks $gated]]
    }

    # Delay the register tree
    set early [expr {$target - $ungated}]
    set count [expr {int(floor($early / $step + ($round == 2 ? 0.5 : 0.0)))}]
    if {$count > 0} {
        set box [$register_root getBBox]
        bevp_delay_chain $block $delay_master [$register_root findITerm A] $count [list [$box xMin] [$box yMin]]
        puts [format "cts_repair: round %d, register tree %.1f ps early, %d buffers of %.1f ps" $round $early $count $step]
    }

    # Delay the early gates
    # A bank gate aims earlier than the registers. Its SRAM launches the
    # gather read, which is the longest stage, and captures the bank address,
    # which has slack to give.
    dict for {name mean} $means {
        set gate [$block findInst $name]
        set early [expr {$target - $mean}]
        if {[regexp {^u_(feature|depth)[0-9]+\.u_gate\.u_icg$} $name]} {
            set early [expr {$early - $::env(BEVP_BANK_CLOCK_ADVANCE)}]
        }
        set count [expr {int(floor($early / $step + ($round == 2 ? 0.5 : 0.0)))}]
        if {$count <= 0} continue
        set box [$gate getBBox]
        bevp_delay_chain $block $delay_master [$gate findITerm CLK] $count [list [$box xMin] [$box yMin]]
        puts [format "cts_repair: round %d, %s %.1f ps early, %d buffers of %.1f ps" $round [$gate getName] $early $count $step]
    }
}
puts "cts_repair: $::bevp_delay_count delay buffers"

# Read the SDC again, since the mean arrival moved
source $::env(BEVP_SDC)
estimate_parasitics -placement

# Repair, legalize and tie the new cells' supplies
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Put the clk trunk on a double spacing rule
# The trunk is every clk net from the port down to the last level of buffers
# that drives only buffers. Leaf nets keep the default rule. Every layer keeps
# its own width. A double-width M5 wire meeting a via from M4 is not a
# rectangle, which the RECTONLY rule of M5 forbids, and an M6 wire of twice
# the minimum width breaks M6.W.3, which forbids even multiples (two markers
# on the trunk under another draw of the deck's windows in run clean-1).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set widths {}
set spacings {}
foreach name {M5 M6 M7} {
    set layer [$tech findLayer $name]
    set width [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    set spacing [expr {[$layer getPitch] / double([$tech getDbUnitsPerMicron]) - $width}]
    lappend widths $name $width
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
