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

# Measure each output's early clock-to-output against the late one
# write_timing_model gives an output one clock-to-output table an edge, from
# the late analysis. The early analysis of the extracted nets counts less
# load, so a top that times hold on that one table is optimistic by the
# difference. With BEVP_VIEWS_EARLY set to 1, a second model
# bevp_<corner>_early.lib is written for the top's early (hold) analysis: its
# clock-to-output tables are the late ones moved by the early arrival less the
# late arrival, measured at each output and edge without derates, as the
# tables are, at the output's own load. The move is the same at every load of
# the table. Everything else in it equals the late model.
set views_early 0
if {[info exists ::env(BEVP_VIEWS_EARLY)] && $::env(BEVP_VIEWS_EARLY) ne ""} {
    if {$::env(BEVP_VIEWS_EARLY) ne "1"} {
        error "views: BEVP_VIEWS_EARLY must be 1 or empty, not $::env(BEVP_VIEWS_EARLY)"
    }
    set views_early 1
}
if {$views_early} {
    unset_input_delay -clock clk $inputs
    set_timing_derate -early 1.0 -cell_delay
    set_timing_derate -late 1.0 -cell_delay
    set_timing_derate -early 1.0 -net_delay
    set_timing_derate -late 1.0 -net_delay
    set_timing_derate -early 1.0 -cell_delay $sram_cells
    set_timing_derate -late 1.0 -cell_delay $sram_cells
    set outputs [all_outputs]
    set_output_delay 0 -clock clk $outputs
    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            # A search frees the paths of the one before it
            set arrival {}
            foreach delay {max min} {
                set ends [find_timing_paths -${edge}_to $port -path_delay $delay]
                if {[llength $ends] == 1} {
                    dict set arrival $delay [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
                }
            }
            if {[dict size $arrival] == 2} {
                set shift($name,$edge) [expr {[dict get $arrival min] - [dict get $arrival max]}]
            }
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

# Write the early model from the late one
if {$views_early} {
    set early ""
    set pin ""
    set type ""
    set table ""
    set shifts {}
    foreach line [split [string trimright $text "\n"] "\n"] {
        if {[regexp {^/\* Okra-BEVP timing model at } $line]} {
            set line "/* Okra-BEVP early timing model at $corner, written by flow/views_liberty.tcl */"
        } elseif {[regexp {^library \(bevp_([a-z]+)\) \{$} $line]} {
            set line "library (bevp_${lower}_early) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
            set table ""
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
        } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}
                  && [regexp {^(\s*values\(")([-0-9.,]+)("\);)$} $line -> head values tail]} {
            set edge [string map {cell_ ""} $table]
            if {![info exists shift($pin,$edge)]} {
                error "views: no early arrival measured for $pin $edge"
            }
            if {$shift($pin,$edge) > 0.5} {
                error [format "views: early arrival of %s %s is %.2f ps after the late one" $pin $edge $shift($pin,$edge)]
            }
            set moved {}
            foreach value [split $values ","] {
                lappend moved [format "%.5f" [expr {$value + $shift($pin,$edge)}]]
            }
            lappend shifts $shift($pin,$edge)
            set line "$head[join $moved ,]$tail"
        }
        append early "$line\n"
    }
    if {![llength $shifts]} {
        error "views: no clock-to-output table in the model"
    }
    set shifts [lsort -real $shifts]
    set library $::env(BEVP_VIEWS_OUT)/bevp_${lower}_early.lib
    set file [open $library w]
    puts -nonewline $file $early
    close $file
    puts [format "views: wrote bevp_%s_early.lib, %d clock-to-output tables moved by %+.1f to %+.1f ps" \
        $lower [llength $shifts] [lindex $shifts 0] [lindex $shifts end]]
}
