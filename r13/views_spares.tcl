# Scan enable of the spare flops in the shift constraints

# Leave the unused spare flops out of the SE case
# Their SE pins are on their cluster's tie, so holding them at 1 conflicts
# with the tie (STA-1521). A spare flop that a fix has put on a chain is
# named in BEVP_VIEWS_USED_FLOPS and held like the other scan flops.
set path $::env(BEVP_VIEWS_OUT)/bevp_shift.sdc
set file [open $path]
set text [read $file]
close $file
set old {set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ SDF*"] -filter "name == SE"]}
set new "# Unused spare flops have SE on their tie and are left out.\n"
append new {set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ SDF* && full_name !~ spare_*"] -filter "name == SE"]}
foreach flop [lsort $::env(BEVP_VIEWS_USED_FLOPS)] {
    append new "\nset_case_analysis 1 \[get_pins {$flop/SE}\]"
}
if {[string first $old $text] < 0} {
    error "views_spares: no SE case in $path"
}
set file [open $path w]
puts -nonewline $file [string map [list $old $new] $text]
close $file
puts "views: bevp_shift.sdc holds SE of the scan flops, [llength $::env(BEVP_VIEWS_USED_FLOPS)] used spare flops included"
