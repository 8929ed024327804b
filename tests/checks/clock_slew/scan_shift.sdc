# The scan_shift constraints with a clock-path slew limit that a layout without its clock tree misses
source constraints/scan_shift.sdc

# 150 ps on every clock tree
set_max_transition -clock_path 0.15 [all_clocks]
