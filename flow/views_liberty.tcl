# Timing model of the final block

source $::env(BEVP_ROOT)/flow/views_load.tcl
set lower [string tolower $corner]

# Take the func period of the speed grade, release 1.0's by default
set clk_period 938.0
if {[info exists ::env(BEVP_VIEWS_PERIOD)] && $::env(BEVP_VIEWS_PERIOD) ne ""} {
    if {![string is double -strict $::env(BEVP_VIEWS_PERIOD)]} {
        error "views: BEVP_VIEWS_PERIOD must be a period in ps, not $::env(BEVP_VIEWS_PERIOD)"
    }
    set clk_period [expr {double($::env(BEVP_VIEWS_PERIOD))}]
}
puts "views: clk at $clk_period ps"

# Constrain the model in func mode
# The model is written without drivers, loads or port delays, because the
# SoC's timer adds its own driver and load at every pin. A driving cell on clk
# would add its delay, about 25 ps, to every arc.
create_clock -name clk -period $clk_period [get_ports clk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# aclk is not created here
# write_timing_model gives no arcs for a clock defined on an inner pin. Left
# out, clk reaches the aclk registers through their gate with the same
# latency, and the AXI4-Lite arcs count from the clk rising edges, of which
# aclk takes every second one.

# Drop the resets' hold check, as in sign-off
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

# Write the model
set written $::env(BEVP_VIEWS_OUT)/bevp_written_$lower.lib
write_timing_model -library_name bevp_$lower -cell_name bevp $written

# Measure each input's setup and hold margin with OCV
# write_timing_model sets the derates aside, so its check arcs are nominal,
# 7 to 26 ps optimistic against flat timing. The margins are taken again from
# the slack at each input launched on a clk edge, with the derates in place:
# setup margin = period - setup slack, hold margin = -hold slack.
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs
foreach port $inputs {
    set name [get_full_name $port]
    foreach {arc property} {setup,rise slack_max_rise setup,fall slack_max_fall
                             hold,rise slack_min_rise hold,fall slack_min_fall} {
        set slack [get_property $port $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
        }
        if {[string match setup* $arc]} {
            set margin($name,$arc) [expr {$clk_period - $slack}]
        } else {
            set margin($name,$arc) [expr {-$slack}]
        }
    }
}

# Find the supply pins
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supplies [$bterm getName] [expr {[$bterm getSigType] eq "POWER" ? "primary_power" : "primary_ground"}]
    }
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

# Rewrite the model
# The check arcs take the margins with OCV, the supplies become pg_pin groups
# with a voltage map, and the area is the die's.
set file [open $written]
set lines [split [read $file] "\n"]
close $file
set text "/* Okra-BEVP timing model at $corner, written by flow/views_liberty.tcl */\n"
set pin ""
set type ""
set supply ""
set changes {}
foreach line $lines {
    if {$supply ne ""} {
        if {$line eq "    \}"} {
            append text "      voltage_name : $supply;\n      pg_type : [dict get $supplies $supply];\n    \}\n"
            set supply ""
        }
        continue
    }
    if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent pin]} {
        set type ""
        if {[dict exists $supplies $pin]} {
            set supply $pin
            append text "${indent}pg_pin(\"$pin\") \{\n"
            continue
        }
    }
    if {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
        if {[string match *_falling $type]} {
            error "views: $pin has a $type arc, which the margins do not cover"
        }
    }
    regexp {^\s*(rise|fall)_constraint\(} $line -> edge
    if {$type in {setup_rising hold_rising}
        && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
        set arc [string map {_rising ""} $type],$edge
        if {![info exists margin($pin,$arc)]} {
            error "views: no $arc margin measured for $pin"
        }
        lappend changes [expr {$margin($pin,$arc) - $value}]
        set line [format "%s%.5f%s" $head $margin($pin,$arc) $tail]
    }
    if {[regexp {^(\s*)area : } $line -> indent]} {
        set line [format "%sarea : %.3f;" $indent $die_area]
    }
    append text "$line\n"
    if {[regexp {^(\s*)nom_voltage\s*: ([0-9.]+);$} $line -> indent volts]} {
        foreach supply_name [dict keys $supplies] {
            set level [expr {[dict get $supplies $supply_name] eq "primary_power" ? $volts : 0.0}]
            append text "${indent}voltage_map ($supply_name, $level);\n"
        }
    }
}
set text [string trimright $text "\n"]
append text "\n"

# Refuse a margin below the nominal one
set changes [lsort -real $changes]
if {![llength $changes] || [lindex $changes 0] < -0.5} {
    error "views: check arcs changed by [lindex $changes 0] ps, below the nominal margin"
}
set library $::env(BEVP_VIEWS_OUT)/bevp_$lower.lib
set file [open $library w]
puts -nonewline $file $text
close $file
file delete $written
puts [format "views: wrote bevp_%s.lib, %d check arcs with OCV, %+.1f to %+.1f ps" \
    $lower [llength $changes] [lindex $changes 0] [lindex $changes end]]
