# Repeated trunk to the bank gates

# Repeat the wire from the gate root to each north branch
# The north branch buffers stand beside the SRAMs, 160 to 250 um from the
# gate root at the clk port, and that wire alone took about 200 ps at the
# slow corner in run r13-c, so the bank clock pins arrived 85 to 110 ps
# after the register target. A buffer every BEVP_BANK_TRUNK_STEP microns
# along the path, up the middle and then across, makes the banks early, and
# the balance of cts_repair.tcl then delays them to their aim.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set step [expr {round($::env(BEVP_BANK_TRUNK_STEP) * $micron)}]
set repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set root [$block findInst bevp_clk_gates]
set root_net [[$root findITerm Y] getNet]
set root_box [$root getBBox]
set count 0
foreach branch [$block getInsts] {
    if {![string match bevp_clk_gates_1_* [$branch getName]]} continue
    set box [$branch getBBox]
    set x0 [$root_box xMin]
    set y0 [$root_box yMin]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set stops [expr {int($length / $step)}]
    set net $root_net
    for {set stop 1} {$stop <= $stops} {incr stop} {
        set along [expr {$stop * $length / ($stops + 1)}]
        if {$along <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
            set y $y1
        }
        set name [$branch getName]_repeater_$stop
        set repeater [odb::dbInst_create $block $repeater_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $output
        $repeater setLocation [expr {int($x)}] [expr {int($y)}]
        $repeater setPlacementStatus PLACED
        set net $output
        incr count
    }
    set input [$branch findITerm A]
    $input disconnect
    $input connect $net
    puts [format "cts_bank_trunk: %s %.0f um from the root, %d repeaters" [$branch getName] [expr {$length / double($micron)}] $stops]
}
puts "cts_bank_trunk: $count repeaters"

source $::env(BEVP_ROOT)/r13/cts_repair.tcl
