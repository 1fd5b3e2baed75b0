# Clock tree setup

# Estimate clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, close to M2. The tree
# is routed on M5 to M7, so estimate it with M5 (19 ohm/um).
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-M7

# Find the site grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Keep a cell off the end caps of its row
# Rows end at every macro halo, and each end holds an end cap, so a gate set
# at the halo edge would overlap it.
proc bevp_legal_x {block x y width} {
    set end [expr {[[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]}]
    set end [expr {$end + $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $y || $x + $width <= [$box xMin] - $end || $x >= [$box xMax] + $end} {
            continue
        }
        return [expr {min(max($x, [$box xMin] + $end), [$box xMax] - $end - $width)}]
    }
    error "cts_setup: no row at y = $y near x = $x"
}

# Move every clock gate to SLVT
# Insertion is capped at 350 ps at the slow corner, so the gates are built
# in SLVT like the tree buffers.
foreach gate [$block getInsts] {
    set name [[$gate getMaster] getName]
    if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_L$} $name -> size]} {
        $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    }
}

# Place each bank gate beside its macro's clock pin
# The gate stands in the bank channel next to the pin, outside the 2 um macro
# halo, so the gated net to the SRAM is a few microns long. The pin is on the
# macro edge that faces the channel. The gate is sized up to ICGx5, because
# ICGx2 (LVT) gives about 120 ps of slew into the 25 fF SRAM clock pin at the slow
# corner, against the 60 ps limit.
set bank_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
foreach macro [$block getInsts] {
    if {![string match fakeram_* [[$macro getMaster] getName]]} {
        continue
    }
    set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
    set gate [$block findInst $wrapper.u_gate.u_icg]
    if {$gate eq "NULL"} {
        error "cts_setup: no clock gate $wrapper.u_gate.u_icg beside [$macro getName]"
    }

    $gate swapMaster $bank_gate_master
    set pin [[$macro findITerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set outline [$macro getBBox]
    set gate_width [[$gate getMaster] getWidth]
    if {$pin_x > ([$outline xMin] + [$outline xMax]) / 2} {
        set x [expr {[$outline xMax] + $halo}]
        set x [expr {[$core xMin] + int(ceil(double($x - [$core xMin]) / $site_width)) * $site_width}]
    } else {
        set x [expr {[$outline xMin] - $halo - $gate_width}]
        set x [expr {[$core xMin] + int(floor(double($x - [$core xMin]) / $site_width)) * $site_width}]
    }
    set row [expr {int(floor(double($pin_y - [$core yMin]) / $row_height))}]
    set row [expr {min($row, ([$core yMax] - [$core yMin]) / $row_height - 1)}]
    set y [expr {[$core yMin] + $row * $row_height}]
    set x [bevp_legal_x $block $x $y $gate_width]
    set orient [expr {$row % 2 ? "MX" : "R0"}]

    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    set distance [expr {(abs($x + $gate_width / 2 - $pin_x) + abs($y + $row_height / 2 - $pin_y)) / double([$block getDbUnitsPerMicron])}]
    puts [format "cts_setup: %s at (%.3f, %.3f), %.1f um from the clock pin of %s" \
        [$gate getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $distance [$macro getName]]
}

# Place the aclk gate beside the clock pin
# The gate is a sink of the register tree like any other gate. It stands at
# the root only so that its short aclk tree serves the registers at the south
# edge.
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set aclk_gate [$block findInst u_clocks.u_aclk_gate.u_icg]
set x [expr {[$core xMin] + int(round(double($port_x - [$core xMin]) / $site_width)) * $site_width}]
set y [$core yMin]
set x [bevp_legal_x $block $x $y [[$aclk_gate getMaster] getWidth]]
$aclk_gate setOrient R0
$aclk_gate setLocation $x $y
$aclk_gate setPlacementStatus FIRM
puts [format "cts_setup: %s at (%.3f, %.3f)" [$aclk_gate getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]

# Give the clock gates a tree of their own
# Every register behind a gate is reached through the gate (about 50 ps at
# the slow corner) and the gate's own subtree (two or three levels). With
# the gates as sinks of the register tree, gated registers arrived 60 to
# 140 ps after ungated ones, which broke the skew at the port registers and
# hold on scan paths between ungated and gated registers. The clk port
# therefore drives two buffers at the root: one for the ungated registers,
# whose tree the tree builder makes, and one for the clock pins of the
# gates. The gate tree is built here with two levels: the root buffer drives
# one buffer for each sixth of the core, placed at the middle of its gates,
# and that buffer drives the gates. cts_repair.tcl then delays each gate
# whose registers would still arrive early.
set port_net [$clock_port getNet]
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set root_width [$root_master getWidth]
proc bevp_clock_buffer {block master name input x y} {
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}
set root_nets {}
foreach {name row} {bevp_clk_regs 1 bevp_clk_gates 2} {
    set y [expr {[$core yMin] + $row * $row_height}]
    set x [bevp_legal_x $block [expr {$port_x - $root_width / 2}] $y $root_width]
    set x [expr {[$core xMin] + int(round(double($x - [$core xMin]) / $site_width)) * $site_width}]
    dict set root_nets $name [bevp_clock_buffer $block $root_master $name $port_net $x $y]
}

# Split the port's loads between the two root buffers
set gates {}
set register_count 0
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match bevp_clk_* [$inst getName]]} {
        continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        $iterm disconnect
        $iterm connect [dict get $root_nets bevp_clk_regs]
        incr register_count
    }
}

# Group the gates by sixth of the core and give each group its buffer
# The bank gates beside the macro row form the north band, and every other
# gate the south band, wherever it is placed. A logic gate placed just north
# of the middle otherwise joins a bank branch 60 um away (run sg-a1: the
# issue gate's clock pin 57 ps after the other gates').
set regions {}
foreach gate $gates {
    set box [$gate getBBox]
    set column [expr {min(2, 3 * (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / [$core dx])}]
    set band [expr {[regexp {^u_(feature|depth)[0-9]+\.u_gate\.u_icg$} [$gate getName]] ? 1 : 0}]
    dict lappend regions ${band}_${column} $gate
}
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
if {$branch_master eq "NULL"} {
    set branch_master $root_master
}
foreach region [lsort [dict keys $regions]] {
    set members [dict get $regions $region]
    set sum_x 0
    set sum_y 0
    foreach gate $members {
        set box [$gate getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {[$core xMin] + (($sum_x / [llength $members] - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($sum_y / [llength $members] - [$core yMin]) / $row_height) * $row_height}]
    set net [bevp_clock_buffer $block $branch_master bevp_clk_gates_$region [dict get $root_nets bevp_clk_gates] $x $y]
    foreach gate $members {
        set iterm [$gate findITerm CLK]
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "cts_setup: gate branch %s at (%.1f, %.1f) drives %d gates" $region [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $members]]
}
puts "cts_setup: clk drives $register_count ungated clock pins and [llength $gates] gates through two root buffers"

# Build a tree on the register root net and on each gated net
# Only listed nets get trees, so the gate tree above stands as built, and
# the trees are not balanced against each other.
set tree_nets [list bevp_clk_regs_net]
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
        lappend tree_nets [$gated getName]
    }
}
# The tree builder splits the list at spaces, so it gets a plain string.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
puts "cts_setup: trees on [llength $tree_nets] nets"
