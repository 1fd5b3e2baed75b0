# Timing model with the clk pin modelled

# Write the models of release 1.2
# They assume an ideal edge at the clk pin. This session starts from them and
# writes bevp_<corner>_clock.lib and bevp_<corner>_clock_early.lib beside them,
# which r13/views_calibrate.tcl then holds to the flat arrivals of
# r13/views_flat.tcl.
if {$::env(BEVP_VIEWS_EARLY) ne "1"} {
    error "views: the release 1.3 models need BEVP_VIEWS_EARLY=1"
}
source $::env(BEVP_ROOT)/flow/views_liberty.tcl
source $::env(BEVP_ROOT)/r13/views_outputs.tcl
set out $::env(BEVP_VIEWS_OUT)
set clk_port [get_ports clk]
set clk_net [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
set scene [sta::cmd_scene]

# Measure the extracted clk net
# write_timing_model gives the clk pin the load that its delay calculator
# sees at the port. The pin is written again from the extracted net, pins
# and wire, which is what a driver at the top charges.
set pin_cap [expr {[$clk_net pin_capacitance $scene max] * 1e15}]
set wire_cap [expr {[$clk_net wire_capacitance $scene max] * 1e15}]
set net_cap [expr {$pin_cap + $wire_cap}]
if {![regexp {\n    pin\("clk"\) \{\n(?:[^\n]*\n)*?      capacitance : ([0-9.]+);} $text -> model_cap]} {
    error "views: no clk pin capacitance in the model"
}
puts [format "views: %s clk net %.2f fF (pins %.2f, wire %.2f), the 1.2 model's clk pin %.2f fF" \
    $corner $net_cap $pin_cap $wire_cap $model_cap]

# Sweep the clk transition without derates
# The 1.2 session left the derates at 1.0 and a zero output delay on every
# output, as the tables are measured. Its tables hold a zero transition at
# the port. The slews are the transition axis of the platform's tables.
set slews {5 10 20 40 80 160 320}
set_input_transition 0 $clk_port
set ideal [output_arrivals $outputs]
foreach slew $slews {
    set_input_transition $slew $clk_port
    set swept($slew) [output_arrivals $outputs]
    puts "views: $corner arrivals at a clk transition of $slew ps"
}

# Index the clock-to-output tables by the clk transition
# Each table of the 1.2 model becomes one row a transition, moved by the
# output's arrival at that transition less its arrival with the ideal edge.
# The early model's rows are moved by the early arrival less the same late
# one. The transition tables keep their load axis alone.
set slew_axis [join [lmap slew $slews {format %.5f $slew}] ", "]
set late_text ""
set early_text ""
set pin ""
set type ""
set table ""
set moves {late {} early {}}
set template_done 0
foreach line [split [string trimright $text "\n"] "\n"] {
    set late_line $line
    set early_line $line
    if {[regexp {^/\* Okra-BEVP timing model at } $line]} {
        set late_line "/* Okra-BEVP timing model at $corner, clk pin modelled, written by r13/views_liberty.tcl */"
        set early_line "/* Okra-BEVP early timing model at $corner, clk pin modelled, written by r13/views_liberty.tcl */"
    } elseif {[regexp {^library \(bevp_([a-z]+)\) \{$} $line]} {
        set early_line "library (bevp_${lower}_early) \{"
    } elseif {!$template_done && [regexp {^  lu_table_template\(} $line]} {
        set template "  lu_table_template(template_clk_slew) \{\n"
        append template "    variable_1 : input_net_transition;\n"
        append template "    variable_2 : total_output_net_capacitance;\n"
        append template "    index_1(\"$slew_axis\");\n"
        append template "  \}\n"
        set late_line "$template$line"
        set early_line "$template$line"
        set template_done 1
    } elseif {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
        set type ""
    } elseif {$pin eq "clk" && [regexp {^(\s*)capacitance : ([0-9.]+);$} $line -> indent]} {
        set late_line [format "%scapacitance : %.4f;" $indent $net_cap]
        set early_line $late_line
    } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
        set table ""
        if {$type in {falling_edge rising_edge_clock falling_edge_clock}} {
            error "views: $pin has a $type arc, which the transition axis does not cover"
        }
    } elseif {[regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> indent table]} {
        if {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
            set late_line "$indent$table\(template_clk_slew\) \{"
            set early_line $late_line
        }
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}
              && [regexp {^(\s*)index_1\("([-0-9., ]+)"\);$} $line -> indent loads]} {
        set late_line "${indent}index_1(\"$slew_axis\");\n${indent}index_2(\"$loads\");"
        set early_line $late_line
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}
              && [regexp {^(\s*)values\("([-0-9.,]+)"\);$} $line -> indent values]} {
        set edge [string map {cell_ ""} $table]
        set key $pin,$edge
        if {![dict exists $ideal $key,max]} {
            error "views: no arrival measured for $pin $edge"
        }
        set rows(late) {}
        set rows(early) {}
        foreach slew $slews {
            foreach {kind delay} {late max early min} {
                if {![dict exists $swept($slew) $key,$delay]} {
                    error "views: no $delay arrival measured for $pin $edge at $slew ps"
                }
                set move [expr {[dict get $swept($slew) $key,$delay] - [dict get $ideal $key,max]}]
                dict lappend moves $kind $move
                lappend rows($kind) [join [lmap value [split $values ","] {format %.5f [expr {$value + $move}]}] ","]
            }
            set spread [expr {[dict get $swept($slew) $key,min] - [dict get $swept($slew) $key,max]}]
            if {$spread > 0.5} {
                error [format "views: early arrival of %s %s is %.2f ps after the late one at %s ps" $pin $edge $spread $slew]
            }
        }
        set late_line "${indent}values(\"[join $rows(late) "\", \\\n${indent}       \""]\");"
        set early_line "${indent}values(\"[join $rows(early) "\", \\\n${indent}       \""]\");"
    }
    append late_text "$late_line\n"
    append early_text "$early_line\n"
}
if {!$template_done || ![llength [dict get $moves late]]} {
    error "views: no table template or clock-to-output table in the model"
}

# Write both models
foreach {kind name body} [list late bevp_${lower}_clock.lib $late_text early bevp_${lower}_clock_early.lib $early_text] {
    set file [open $out/$name w]
    puts -nonewline $file $body
    close $file
    set range [lsort -real [dict get $moves $kind]]
    puts [format "views: wrote %s, clk pin %.2f fF, %d table rows moved by %+.1f to %+.1f ps against the ideal edge" \
        $name $net_cap [llength $range] [lindex $range 0] [lindex $range end]]
}
