# Timing model of the chip's ports at one corner
source $::env(CHECK_SCRIPTS)/load_layout.tcl

set corner $::env(CHECK_CORNER)
set parasitics [load_timing $corner $::env(CHECK_SDC)]
puts "Parasitics $parasitics."

set output $::env(HANDOFF_DIR)/lib
file mkdir $output
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $output/$::env(TOP)_$corner.lib
