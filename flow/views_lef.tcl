# Abstract of the final block

source $::env(BEVP_VARS)
read_db $::env(BEVP_VIEWS_IN)/6_final.odb
set block [ord::get_db_block]

# Write the pins as placed
set written $::env(BEVP_VIEWS_OUT)/bevp_pins.lef
write_abstract_lef -bloat_occupied_layers $written
set file [open $written]
set text [read $file]
close $file

# Obstruct M1 to M7 over the whole die
# The writer's obstructions end at the outermost shape, 0.37 um short of the
# north edge, and also cover M8 and M9. The SoC runs its grid over the block
# on M8 and M9 and meets the supply pins there, so those two layers carry
# the pins only.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstruction "    LAYER $layer ;\n     RECT  $outline ;\n"
}
append obstruction "  END\nEND bevp\n"
if {![regsub {  OBS\n.*?\n  END\nEND bevp\n} $text $obstruction text]} {
    error "views: no obstruction section in $written"
}

# Name the generator on the first line
set lef $::env(BEVP_VIEWS_OUT)/bevp.lef
set file [open $lef w]
puts -nonewline $file "# Okra-BEVP abstract, written by flow/views_lef.tcl\n$text"
close $file
file delete $written
puts "views: wrote bevp.lef, outline $outline um"
