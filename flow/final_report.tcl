# Before the final report

# Give M8 and M9 a resistance
# The platform's RC table stops at M7, and the power grid analysis of the
# final report stops (PSM-0021) on straps without one. The values are those
# of the kit's extraction rules, in the units of the platform's table.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
