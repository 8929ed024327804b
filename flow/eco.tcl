# Last repairs on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set platform $::env(PLATFORM_DIR)
set output $::env(RESULTS_DIR)/6_final

# Constraints of the built tree, on extracted wires
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.routed.spef
read_spef $output.routed.spef
report_tns
report_wns
report_worst_slack -min

# Instances before the repair, to find the nets that it touches
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# AFE data registers late for the board
#
# The clock schedule delays each port's data registers by one buffer
# toward their forwarded clock, and on extracted wires that can leave a
# data pad past the board's setup window. The data then take the strongest
# buffer in that place, which is the fastest.
set fast_buffer [[ord::get_db] findMaster sg13g2_buf_16]
foreach port {a b} {
  set path_end [lindex [find_timing_paths -to [get_ports afe_${port}_data*] -path_delay max -group_path_count 1] 0]
  if {$path_end eq "" || [$path_end slack] >= 0.0} {
    continue
  }
  set swapped {}
  foreach register [get_cells u_core.u_tx_out.u_port_${port}.data*] {
    set net [[[$block findInst [get_full_name $register]] findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match clock_delay_* [$driver getName]]} {
        dict set swapped [$driver getName] $driver
      }
    }
  }
  dict for {name driver} $swapped {
    $driver setDoNotTouch 0
    $driver swapMaster $fast_buffer
    $driver setDoNotTouch 1
  }
  utl::info FLW 1102 [format "Port %s misses setup by %.3f ns: %d delay buffers of its data registers swapped to %s." \
    $port [expr {-[$path_end slack] * 1e9}] [dict size $swapped] [$fast_buffer getName]]
}

# Repair
#
# The fill cells leave no room for new buffers, so they go first and come
# back after the repair.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin 0.02
detailed_placement

# Every net on a new, moved or resized cell loses its wires and is routed
# again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1101 "The repair touched [dict size $touched] nets."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt -verbose 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.spef
read_spef $output.spef
report_tns
report_wns
report_worst_slack -min

write_db $output.odb
write_def $output.def
write_verilog -remove_cells [find_physical_only_masters] $output.v
write_sdc -no_timestamp $output.sdc
