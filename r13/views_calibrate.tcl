# Timing model held to flat timing

source $::env(BEVP_VARS)
source $::env(BEVP_ROOT)/r13/views_outputs.tcl
set corner [string toupper $::env(BEVP_VIEWS_CORNER)]
set lower [string tolower $corner]
set stage $::env(BEVP_VIEWS_OUT)
source $stage/flat_$lower.tcl

# Read the corner's libraries and both models of r13/views_liberty.tcl
switch $corner {
    SS { set libraries $::env(SLOW_LIB_FILES) }
    TT { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    FF { set libraries $::env(FAST_LIB_FILES) }
    default { error "views: unknown corner $corner" }
}
suppress_msg 1212
foreach library $libraries {
    read_liberty $library
}
read_liberty -max $stage/bevp_${lower}_clock.lib
read_liberty -min $stage/bevp_${lower}_clock_early.lib
read_verilog $stage/wrapper.v
link_design bevp_wrapper

# Time the model as the top does
# The late model serves the late analysis and the early model the early one,
# with the driver, load and OCV of the flat arrivals.
create_clock -name clk -period $flat_period [get_ports clk]
set_propagated_clock [all_clocks]
set_timing_derate -early [dict get $flat_derates early] -cell_delay
set_timing_derate -late [dict get $flat_derates late] -cell_delay
set_timing_derate -early [dict get $flat_derates early] -net_delay
set_timing_derate -late [dict get $flat_derates late] -net_delay
set_driving_cell -lib_cell $flat_driver -pin Y [get_ports clk]
set_load $flat_load [all_outputs]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_output_delay 0 -clock clk [all_outputs]
set model [output_arrivals [all_outputs]]
set clk_pin [get_pins u_block/clk]
puts [format "views: %s the model's clk pin reached %.2f ps late through %s, slew %.2f ps" \
    $corner [get_property $clk_pin arrival_max_rise] $flat_driver [get_property $clk_pin slew_max_rise]]

# Find each table's gap to flat timing
# The gap is the optimism of the model: flat timing's late arrival less the
# model's for setup, the model's early arrival less flat timing's for hold.
# Every table is moved by its gap over the derate that the top applies to
# it, and by a guard of 0.1 ps more, so that the model meets flat timing on
# the safe side at the limits' driver and load.
set guard 0.1
array set move {}
set gaps {late {} early {}}
set worst {late {} early {}}
foreach key [lsort [dict keys $flat_arrivals *,max]] {
    lassign [split $key ,] pin edge
    foreach {kind delay sign derate} [list late max 1 [dict get $flat_derates late] \
                                          early min -1 [dict get $flat_derates early]] {
        if {![dict exists $model $pin,$edge,$delay]} {
            error "views: no $delay arrival of $pin $edge in the model"
        }
        set gap [expr {$sign * ([dict get $flat_arrivals $pin,$edge,$delay] - [dict get $model $pin,$edge,$delay])}]
        dict lappend gaps $kind $gap
        if {![dict size [dict get $worst $kind]] || $gap > [dict get $worst $kind gap]} {
            dict set worst $kind [dict create gap $gap pin $pin edge $edge]
        }
        set move($kind,$pin,$edge) [expr {$sign * ($gap + $guard) / $derate}]
    }
}

# Write the models with the moved tables
foreach {kind name} [list late bevp_$lower.lib early bevp_${lower}_early.lib] {
    set source $stage/bevp_${lower}_clock[expr {$kind eq "early" ? "_early" : ""}].lib
    set file [open $source]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    set text ""
    set pin ""
    set type ""
    set table ""
    set moved {}
    foreach line $lines {
        if {[regexp {^/\* Okra-BEVP (.*), clk pin modelled, written by r13/views_liberty.tcl \*/$} $line -> title]} {
            set line "/* Okra-BEVP $title, written by r13/views_liberty.tcl and r13/views_calibrate.tcl */"
        } elseif {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
            set table ""
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
            set edge [string map {cell_ ""} $table]
            if {$type eq "rising_edge" && $table in {cell_rise cell_fall} && [info exists move($kind,$pin,$edge)]} {
                lappend moved $move($kind,$pin,$edge)
            }
        } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall} && [info exists move($kind,$pin,$edge)]
                  && [regexp {^(\s*(?:values\()?")([-0-9.,]+)("(?:, \\|\);))$} $line -> head values tail]} {
            set line "$head[join [lmap value [split $values ,] {format %.5f [expr {$value + $move($kind,$pin,$edge)}]}] ,]$tail"
        }
        append text "$line\n"
    }
    if {![llength $moved] || [llength $moved] != [llength [array names move $kind,*]]} {
        error "views: [llength $moved] of [llength [array names move $kind,*]] $kind tables found to move"
    }
    set file [open $::env(BEVP_VIEWS_FINAL_OUT)/$name w]
    puts -nonewline $file $text
    close $file

    # Say how far the model stood from flat timing and what moved
    set range [lsort -real [dict get $gaps $kind]]
    set side [expr {$kind eq "late" ? "setup" : "hold"}]
    puts [format "views: %s %s model against flat timing, %s optimism %+.2f to %+.2f ps, worst %s %s" \
        $corner $kind $side [lindex $range 0] [lindex $range end] \
        [dict get $worst $kind pin] [dict get $worst $kind edge]]
    set moved [lsort -real $moved]
    puts [format "views: wrote %s, %d clock-to-output tables moved by %+.2f to %+.2f ps" \
        $name [llength $moved] [lindex $moved 0] [lindex $moved end]]
}
