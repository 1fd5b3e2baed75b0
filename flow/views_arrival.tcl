# Clock arrival behind the port budgets

# Time func mode as signed off
# The tree is the same in shift mode, where sign-off found the same arrivals.
# OpenSTA passes no clock through an ASAP7 clock gate whose SE is held at 1,
# so with the platform's libraries shift mode would leave the gated registers
# out of the mean.
source $::env(BEVP_ROOT)/flow/views_load.tcl
set ::BEVP_MODE func
set ::clock_tree_built 1
source $::env(BEVP_SDC)

# Measure each clock at the register nearest its mean
# The budgets count from that register, the late arrival for -max delays and
# the early one for -min delays. aclk is a generated clock, and the timer adds
# its latency up to the gate output to every delay on it, so its arrivals are
# also given from the gate.
set gate [get_pins u_clocks.u_aclk_gate.u_icg/GCLK]
set arrival_file $::env(BEVP_VIEWS_OUT)/arrival_[string tolower $corner].tcl
set file [open $arrival_file w]
foreach {clock reference} [list clk $clk_outside aclk $aclk_outside] {
    if {[lindex $reference 2] ne "-reference_pin"} {
        error "views: $clock reaches no register at $corner"
    }
    set pin [lindex $reference 3]
    set mean [mean_clock_arrival $clock]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set gate_late 0.0
    set gate_early 0.0
    if {$clock eq "aclk"} {
        set gate_late [get_property $gate arrival_max_rise]
        set gate_early [get_property $gate arrival_min_rise]
    }
    puts $file [format "set arrival(%s,%s) {mean %.2f late %.2f early %.2f gate_late %.2f gate_early %.2f register {%s}}" \
        $corner $clock $mean $late $early $gate_late $gate_early [get_full_name $pin]]
    puts [format "views: %s %s mean %.2f ps, %s late %.2f early %.2f, gate %.2f / %.2f" \
        $corner $clock $mean [get_full_name $pin] $late $early $gate_late $gate_early]
}
close $file
