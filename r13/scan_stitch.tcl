# Scan chain stitching with spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Name the clock behind a clock net
# Walk back through buffers and clock gates to the clk port or the aclk gate.
proc bevp_clock_of {net} {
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

# Collect the scan flops and their SI ties
# The synchronizer flops stayed plain in the floorplan step, so every SDFH
# flop belongs on a chain.
set flops {}
set tie_insts {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock [bevp_clock_of [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst $x $y $clock]
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        lappend tie_insts [$driver getInst]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 920 "Only $flop_count scan flops"
}

# Order the flops along a serpentine
# Strips run east-west and alternate direction. A strip height of about
# sqrt(2 A / N) keeps the wire between neighbours short.
set core [$block getCoreArea]
set strip [expr {int(sqrt(2.0 * [$core dx] * [$core dy] / $flop_count))}]
set keyed {}
foreach flop $flops {
    lassign $flop inst x y clock
    set row [expr {($y - [$core yMin]) / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
}
set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
set order [lmap item $keyed {lindex $item 2}]
puts "Scan: serpentine over [expr {[$core dy] / $strip + 1}] strips of [expr {$strip / double([$block getDbUnitsPerMicron])}] um"

# Keep the aclk flops together
# They sit in a small group at the south edge. Moving them to the place of
# the first one leaves at most two clock changes on the chains, instead of
# one for each strip that crosses the group.
set first [lsearch -index 3 $order aclk]
if {$first >= 0} {
    set aclk_flops [lsearch -all -inline -index 3 $order aclk]
    set clk_flops [lsearch -all -inline -index 3 -not $order aclk]
    set order [concat [lrange $clk_flops 0 [expr {$first - 1}]] $aclk_flops [lrange $clk_flops $first end]]
}

# Stitch each chain
# SDFH has only QN, so every stage inverts and the chain output is the
# input inverted once per flop. A DLLx1 lockup latch, open while its clock
# is low, goes between flops of different clocks and holds the launching
# flop's value for half a cycle, so skew between the aclk and clk trees
# cannot break hold in shift.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]

# Give the extra flops to the last chains
# A spare flop that a metal fix puts on aclk can only join the aclk stretch,
# ahead of its lockup latch, so the chain that holds the aclk flops keeps the
# shorter length and may grow by one.
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chain_lengths [expr {$base + ($chain >= $chain_count - $extra ? 1 : 0)}]
}
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [lindex $chain_lengths $chain]
    set clocks [lsort -unique [lmap flop [lrange $order $position [expr {$position + $length - 1}]] {lindex $flop 3}]]
    if {"aclk" in $clocks && $length != $base} {
        utl::error FLW 922 "Chain $chain holds aclk flops but has $length flops, not $base"
    }
    incr position $length
}

set start 0
set lengths {}
set lockups {}
set out_ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [lindex $chain_lengths $chain]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    lappend lengths $length

    # Start from the scan_in port through a buffer
    # Port buffering runs before the chains exist, so the scan inputs get
    # their buffers here, beside the pin.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set scan_net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $scan_net
    set pin [$port getBBox]
    set micron [$block getDbUnitsPerMicron]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - $micron, [$pin xMin]))}] \
        [expr {max([$core yMin], min([$core yMax] - $micron, [$pin yMin]))}]
    $buffer setPlacementStatus PLACED
    set previous ""
    foreach flop $members {
        lassign $flop inst x y clock

        # Put a lockup latch at a clock change
        if {$previous ne "" && [lindex $previous 3] ne $clock} {
            lassign $previous launch launch_x launch_y launch_clock
            set name scan_lockup_${chain}_[llength $lockups]
            set latch [odb::dbInst_create $block $latch_master $name]
            set latch_net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm D] connect $scan_net
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            $latch setLocation [expr {($launch_x + $x) / 2}] [expr {($launch_y + $y) / 2}]
            $latch setPlacementStatus PLACED
            lappend lockups "$name ($launch_clock to $clock, after [$launch getName])"
            set scan_net $latch_net
        }

        # Hang the flop on the chain
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $scan_net
        set scan_net [[$inst findITerm QN] getNet]
        if {$scan_net eq "NULL"} {
            set scan_net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $scan_net
        }
        set previous $flop
    }

    # Drive scan_out through a buffer
    set port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$port getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend out_ties [$iterm getInst]
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $scan_net
    [$buffer findITerm Y] connect $out_net
    set pin [$port getBBox]
    set micron [$block getDbUnitsPerMicron]
    set buffer_x [expr {max([$core xMin], min([$core xMax] - $micron, [$pin xMin]))}]
    set buffer_y [expr {max([$core yMin], min([$core yMax] - $micron, [$pin yMin]))}]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
}

# Remove the ties that no longer drive anything
set removed 0
foreach tie [lsort -unique [concat $tie_insts $out_ties]] {
    set output [$tie getFirstOutput]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr removed
}

# Report the chains
puts "Scan: $flop_count flops in $chain_count chains, lengths $lengths"
puts "Scan: $removed tie cells removed, [llength $lockups] lockup latches"
foreach lockup $lockups {
    puts "Scan: lockup $lockup"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    utl::error FLW 921 "Chain lengths differ by more than one flop"
}

# Tie supplies
# The new latches and buffers, and the buffers that timing-driven placement
# kept, have no supply connections yet.
global_connect
