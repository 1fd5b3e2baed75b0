# Flat output arrivals at the top

# Time the final block as the top drives and loads it
# The limits' driver on clk charges the extracted net, the limits' load hangs
# on every output, and OCV is that of sign-off. Every setting is made before
# the first timing update, because a load set on an output after one dropped
# that output's extracted wire from its delay.
source $::env(BEVP_ROOT)/flow/views_load.tcl
source $::env(BEVP_ROOT)/r13/views_outputs.tcl
set lower [string tolower $corner]
set out $::env(BEVP_VIEWS_OUT)

# Take the driver and load
set driver $::env(BEVP_VIEWS_DRIVER)
set load $::env(BEVP_VIEWS_LOAD)
if {[get_lib_cells -quiet */$driver] eq ""} {
    error "views: no library cell $driver for the clk driver"
}
if {![string is double -strict $load] || $load <= 0} {
    error "views: BEVP_VIEWS_LOAD must be a load in fF, not $load"
}
set period $::env(BEVP_VIEWS_PERIOD)
if {![string is double -strict $period] || $period <= 0} {
    error "views: BEVP_VIEWS_PERIOD must be a period in ps, not $period"
}

# Constrain func mode
set derates {early 0.95 late 1.05 sram_early 0.90 sram_late 1.10}
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_timing_derate -early [dict get $derates early] -cell_delay
set_timing_derate -late [dict get $derates late] -cell_delay
set_timing_derate -early [dict get $derates early] -net_delay
set_timing_derate -late [dict get $derates late] -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early [dict get $derates sram_early] -cell_delay $sram_cells
set_timing_derate -late [dict get $derates sram_late] -cell_delay $sram_cells
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell $driver -pin Y [get_ports clk]
set outputs [all_outputs]
set_load $load $outputs
set_output_delay 0 -clock clk $outputs

# Measure
set flat [output_arrivals $outputs]
set clk_net [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
foreach pin [get_pins -of_objects $clk_net -filter "direction == input"] {
    puts [format "views: %s flat timing with %s on clk reaches %s at %.2f ps, slew %.2f ps" \
        $corner $driver [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# Write the arrivals for the calibration
set file [open $out/flat_$lower.tcl w]
puts $file "# Flat output arrivals at $corner, written by r13/views_flat.tcl"
puts $file [list set flat_derates $derates]
puts $file [list set flat_driver $driver]
puts $file [list set flat_load $load]
puts $file [list set flat_period $period]
puts $file [list set flat_arrivals $flat]
close $file
puts "views: wrote flat_$lower.tcl, [dict size $flat] arrivals of [llength $outputs] outputs"

# Write the wrapper that instantiates the model
set buses {}
set directions {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bit ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    dict set directions $name [string tolower [$bterm getIoType]]
    if {$bit ne ""} {
        dict lappend buses $name $bit
    }
}
set declarations {}
set connections {}
foreach name [lsort [dict keys $directions]] {
    set range ""
    if {[dict exists $buses $name]} {
        set bits [lsort -integer [dict get $buses $name]]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend declarations "  [dict get $directions $name] $range$name"
    lappend connections "    .$name\($name\)"
}
set file [open $out/wrapper.v w]
puts $file "// Wrapper of the timing model, written by r13/views_flat.tcl"
puts $file "module bevp_wrapper (\n  [join [lsort [dict keys $directions]] ",\n  "]\n);"
puts $file "[join $declarations ";\n"];"
puts $file "  bevp u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
