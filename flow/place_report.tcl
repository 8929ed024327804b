# Review of a global placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc [file dirname $::env(FLOW_SCRIPTS)]/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set report $::env(REPORTS_DIR)/3_3_place_review.rpt

write_def $::env(RESULTS_DIR)/3_3_place_gp.def

proc setup_summary {title report} {
  set channel [open $report a]
  puts $channel "\n$title\n"
  close $channel
  report_tns -digits 3 >> $report
  report_wns -digits 3 >> $report
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 3 >> $report
  report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} \
    -digits 3 >> $report
}

# Ideal clocks, placement parasitics, the functional mode's constraints
report_design_area > $report
estimate_parasitics -placement
setup_summary "At global placement" $report

# Data arrival at each AFE pin, whose spread the forwarded clocks must match
report_checks -path_delay max -to [get_ports {afe_a_data[*] afe_b_data[*]}] -group_path_count 30 \
  -endpoint_path_count 1 -format end -digits 3 >> $report

# The same after the electrical repair that the flow runs next, which
# buffers the long wires that global placement leaves bare
set_dont_use $::env(DONT_USE_CELLS)
repair_design
estimate_parasitics -placement
setup_summary "After repair_design" $report

# Congestion by a global route that may overflow
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/3_3_place_congestion.rpt -verbose

# Static IR drop estimate with the tool's default activity, on a legal
# placement made in this session only. The voltage files list every supply
# pin, the pads' own among them.
detailed_placement
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 1.08 : 0.0}]
  analyze_power_grid -net $net -corner slow -voltage_file $::env(REPORTS_DIR)/3_3_place_ir_$net.csv
}
