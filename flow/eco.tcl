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

# Extraction with the cuts' resistance of the technology LEF
#
# The platform's RC file gives each cut 2 ohm for the estimates, and it
# leaves that figure in the database, where the extractor reads it as
# 0.002 ohm. The technology LEF gives 20 ohm for Via1 to Via4, 4 ohm for
# TopVia1 and 2.2 ohm for TopVia2, and the sign-off extraction uses those:
# with the platform's figures, core_clk's pins spread 0.436 ns here at slow
# and 0.708 ns at sign-off (runs route_15 and signoff_03), and a scan_en path
# met hold here and missed it there. The extraction runs with the LEF's
# figures, and the estimates of the repairs keep the platform's.
proc extract_with_lef_cuts {rules spef} {
  set tech [ord::get_db_tech]
  set lef_cuts {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  set kept {}
  dict for {name ohms} $lef_cuts {
    set layer [$tech findLayer $name]
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  dict for {name ohms} $kept {
    [$tech findLayer $name] setResistance $ohms
  }
}
extract_with_lef_cuts $platform/rcx_patterns.rules $output.routed.spef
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

# Clock registers' median latency
#
# Up to run signoff_03 this stage also sized up the slowest of the last
# three buffers ahead of each core_clk pin more than 0.15 ns after the
# registers' median. With the LEF's cut resistance in the extraction that
# made the spread worse (1.208 ns at sign-off's slow corner, against 0.505
# ns without it, on the same routed layout), so the buffers keep the sizes
# that the tree gave them. The median still sets the SRAM clock pins'
# schedule below. The AFE port registers and the forwarded clocks' flops
# are scheduled late on purpose and left out of it.
proc clock_pin_path {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  if {[get_full_name [[$path start_path] pin]] ne "core_clk"} {
    return {}
  }
  return $path
}

set clock_sinks {}
foreach pin [all_registers -clock_pins -rise_clock core_clk] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^u_core\.u_tx_out\.u_port_[ab]\.} $name]} {
    continue
  }
  set path [clock_pin_path $pin]
  if {$path eq {}} {
    continue
  }
  lappend clock_sinks [list $pin $path [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]]
}
set latencies [lsort -real [lmap sink $clock_sinks {lindex $sink 2}]]
set median [lindex $latencies [expr {[llength $latencies] / 2}]]
set latest [lindex $latencies end]
utl::info FLW 1103 [format "Clock registers: median latency %.3f ns, latest %.3f ns." $median $latest]

# Clock nets with slow edges
#
# A leaf net can stretch so far that the edge at its farthest clock pins
# is slow (up to 0.26 ns at the typical corner, run signoff_01, against the
# 0.15 ns that sign-off allows there), whatever the size of its driver.
# Sign-off's typical extraction gave such a net's edge 1.12 times the slew
# that this one gives at slow (192 against 171 ps, run signoff_02), so the
# pins whose slew at the slow corner is over 0.125 ns move to a buffer of
# their own amid them, a sibling of the net's driver on the same parent
# net, so that they are not made later. Where the parent net already has
# the library's fanout of 8, the buffer goes on the leaf net itself. The
# nets that the schedule drives (its delay buffers are fixed) are left as
# they are.
set slow_edge 0.125
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $slow_edge} {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set block [ord::get_db_block]
set edge_buffers 0
set rewired {}
dict for {net_name pins} $slow_pins {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}]
  set y [expr {[tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2}]
  set name clock_edge_buffer_$edge_buffers
  incr edge_buffers
  set leaf [$block findNet $net_name]
  set parent NULL
  set scheduled 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set scheduled [[$iterm getInst] isDoNotTouch]
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL"} {
        set parent [$input getNet]
      }
    }
  }
  if {$scheduled} {
    continue
  }
  if {$parent ne "NULL" && [llength [$parent getITerms]] < 9} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$buffer findITerm X] connect $new_net
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $new_net
    }
    set where "beside the driver of [$parent getName]"
  } else {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    set where "on the leaf net"
  }
  lappend rewired $net_name
  utl::info FLW 1105 "Net $net_name: [llength $pins] clock pins with slow edges take buffer $name $where."
}
global_connect

# Early clock pins
#
# The skew limit of 0.6 ns binds every flop and SRAM clock pin of core_clk.
# The schedule clocks the SRAMs about 0.3 ns ahead of the registers on
# placement estimates, and on extracted wires the latest leaf of the IFFT's
# gated tree can end 0.8 ns after the earliest SRAM pin (run signoff_06).
# Every pin is therefore brought to within 0.47 ns of the latest register
# here: sign-off's extraction read the latest register 0.048 ns later than
# this session's (runs route_26 and signoff_06), and with 0.5 ns here it
# read a skew of 0.601 ns (run route_32). Buffers of about 0.12 ns each go
# in front of the early pins. An SRAM pin also stays no more than 0.28 ns
# ahead of the registers' median.
set skew_floor [expr {$latest - 0.47}]
set sram_lead 0.28
set delay_step 0.12
set delay_buffers 0
proc delay_count {latency target} {
  return [expr {int(ceil(($target - $latency) / $::delay_step - 0.25))}]
}
proc delay_chain {loads location count} {
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set name clock_early_delay_$::delay_buffers
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net]
    lappend chain $buffer
    incr ::delay_buffers
    # The buffer's name is the given one with a number appended
    set loads [list [get_pins [get_full_name $buffer]/A]]
  }
  foreach buffer $chain {
    set_dont_touch $buffer
  }
  return $chain
}
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SRAM pins, and registers outside the AFE ports, by their leaf net
set early_nets {}
foreach sink $clock_sinks {
  lassign $sink pin path latency
  set sram [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
  set target [expr {$sram ? max($median - $sram_lead, $skew_floor) : $skew_floor}]
  if {[delay_count $latency $target] <= 0} {
    continue
  }
  set key [expr {$sram ? [get_full_name $pin] : [get_full_name [get_nets -of_objects $pin]]}]
  dict lappend early_nets $key [list $pin $latency $target]
}
dict for {key sinks} $early_nets {
  set pins [lmap sink $sinks {lindex $sink 0}]
  set latency [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
  set target [lindex $sinks 0 2]
  set count [delay_count $latency $target]
  delay_chain $pins [pin_location [lindex $pins 0]] $count
  utl::info FLW 1104 [format "%s: %d clock pins from %.3f ns, target %.3f ns, %d buffers." \
    $key [llength $pins] $latency $target $count]
}

# AFE ports
#
# Each port's data registers, rise-phase and falling-edge flip-flops hang
# on the port's root branch (clock tree stage). A port that starts early
# takes its delay ahead of that branch's last buffer, where the data's
# falling core_clk edge and the forwarded clock's rising one both pass, so
# that the board's setup window gets the delay back as common path. Below
# the root, buffers cost port b 0.10 ns of that window (run route_26).
# Ahead of the first branch buffer, the tap's net was routed again and made
# the whole tree 0.16 ns later (run route_27). Buffers there still cost
# port b 0.05 ns (run route_28), since a buffer passes a rising edge up to
# 0.04 ns slower than a falling one at slow, and the two paths take
# opposite edges: the delay is made of inverter pairs instead, in which
# either edge meets one rising and one falling output. A pair takes about
# 0.1 ns.
set pair_master [[ord::get_db] findMaster sg13g2_inv_2]
foreach port {a b} {
  set pins [get_pins -of_objects [get_cells "u_core.u_tx_out.u_port_${port}.data* u_core.u_tx_out.u_port_${port}.rise_phase* u_core.u_tx_out.u_port_${port}.fall_phase*"] -filter "name == CLK"]
  set port_latencies [lmap pin $pins {
    expr {([[clock_pin_path $pin] arrival] - [[[clock_pin_path $pin] start_path] arrival]) * 1e9}
  }]
  set earliest [tcl::mathfunc::min {*}$port_latencies]
  set pairs [expr {int(ceil(($skew_floor - $earliest) / 0.10 - 0.25))}]
  # The falling-edge flops, whose latency includes the input pad's falling
  # edge, are the port's latest: they stay within the latest register
  set room [expr {int(floor(($latest - [tcl::mathfunc::max {*}$port_latencies]) / 0.10))}]
  set pairs [expr {min($pairs, $room)}]

  # The rising-edge flop of the clock, on a leaf of its own, takes buffers
  # for what the pairs leave
  set rise_pin [get_pins [get_full_name [lindex [get_cells u_core.u_tx_out.u_port_${port}.rise_phase*] 0]]/CLK]
  set rise_path [clock_pin_path $rise_pin]
  set rise_latency [expr {([$rise_path arrival] - [[$rise_path start_path] arrival]) * 1e9 + 0.10 * max($pairs, 0)}]
  set rise_count [delay_count $rise_latency $skew_floor]
  if {$rise_count > 0} {
    delay_chain [list $rise_pin] [pin_location $rise_pin] $rise_count
    utl::info FLW 1111 [format "Port %s: rise-phase flip-flop at %.3f ns, target %.3f ns, %d buffers." \
      $port $rise_latency $skew_floor $rise_count]
  }
  utl::info FLW 1110 [format "Port %s: %d clock pins from %.3f ns, target %.3f ns, %d inverter pairs ahead of its root branch's last buffer." \
    $port [llength $pins] $earliest $skew_floor [expr {max($pairs, 0)}]]
  if {$pairs <= 0} {
    continue
  }
  set last [llength [get_cells afe_${port}_root_branch_*]]
  set load [[$block findInst afe_${port}_root_branch_$last] findITerm A]
  set net [$load getNet]
  set box [[$load getInst] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  for {set index 1} {$index <= 2 * $pairs} {incr index} {
    set name afe_${port}_root_delay_$index
    set inverter [odb::dbInst_create $block $pair_master $name]
    $inverter setLocation [expr {$x - 2000 * $index}] $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inverter findITerm Y] connect $net
  }
  # The branch buffer is fixed (dont_touch) and is freed for the change only
  set branch [$load getInst]
  $branch setDoNotTouch 0
  $load disconnect
  $load connect $net
  $branch setDoNotTouch 1
  for {set index 1} {$index <= 2 * $pairs} {incr index} {
    set_dont_touch [get_cells afe_${port}_root_delay_$index]
  }
}

# Scan inputs of the MAC and SPI clock muxes
#
# In scan_shift the MAC and SPI trees hang on branches of the core tree,
# which the clock repair aims a little ahead of the core registers' mean on
# placement estimates. On extracted wires each branch takes buffers ahead
# of its mux's scan input, as many as bring its flip-flops' mean nearest to
# the core registers' mean. The functional clocks do not pass them.
set total 0.0
set count 0
foreach sink $clock_sinks {
  lassign $sink pin path latency
  if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set total [expr {$total + $latency}]
    incr count
  }
}
set register_mean [expr {$total / $count}]
foreach {mux clock} {mac mac_clk spi spi_sclk} {
  set cell u_core.u_clk_rst.u_${mux}_clk_mux.u_cell
  set flops {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend flops $pin
    }
  }
  set_case_analysis 1 [get_pins $cell/S]
  set total 0.0
  set count 0
  foreach pin $flops {
    set path [clock_pin_path $pin]
    if {$path ne {}} {
      set total [expr {$total + ([$path arrival] - [[$path start_path] arrival]) * 1e9}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 1113 "$cell: no flip-flop of $clock is reached through the scan input."
  }
  set branch_mean [expr {$total / $count}]
  set buffers [expr {max(0, int(round(($register_mean - $branch_mean) / $delay_step)))}]
  if {$buffers > 0} {
    set scan_pin [get_pins $cell/A1]
    delay_chain [list $scan_pin] [pin_location $scan_pin] $buffers
  }
  utl::info FLW 1112 [format "%s: %d flip-flops at %.3f ns in scan modes, core registers at %.3f ns, %d buffers." \
    $cell $count $branch_mean $register_mean $buffers]
  unset_case_analysis [get_pins $cell/S]
}

global_connect

# Nets of every cell that is new, moved or resized since the start, and
# the leaf nets that gave pins to an edge buffer, which keep their old wires
# on those pins otherwise (DRT-0073, run route_19), lose their wires and
# are routed again
proc route_changed {before rewired report} {
  set block [ord::get_db_block]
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
  foreach name $rewired {
    dict set touched $name [$block findNet $name]
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
  return [dict size $touched]
}

# Routes of the schedule
#
# The fill cells leave no room for new buffers, so they go first and come
# back after the repair. The decoupling cells, placed before routing, stay
# where they are (their status is firm), since the routed wires go round
# their Metal1.
#
# The schedule's buffers have no wires yet, and the nets that they split
# lose their extracted parasitics, so the hold repair took the SRAM clock
# pins behind them as early as their cells alone make them: an SRAM input
# repaired to 0.05 ns of margin here missed hold by 0.028 ns at sign-off,
# on the layout from release 1.3's RTL. The schedule is routed and
# extracted before the repairs.
set fill_masters $::env(FILL_CELLS)
set removed 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 1106 "$removed fill cells removed for the repair."
global_route -start_incremental
detailed_placement
set count [route_changed $before $rewired $::env(REPORTS_DIR)/7_eco_schedule_drc.rpt]
utl::info FLW 1114 "The schedule touched $count nets."
extract_with_lef_cuts $platform/rcx_patterns.rules $output.routed.spef
read_spef $output.routed.spef

# Repair
#
# Sign-off's extraction at slow has 1.12 times this one's capacitance, and
# five pins that met their slew limit here missed it there by up to 5% (run
# signoff_02), so slew and capacitance are repaired with 15% to spare. Hold
# is repaired to 0.05 ns: a margin of 0.02 ns here left 0.002 ns in the
# shift mode at fast, on sign-off's minimum-RC extraction (run route_14).
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -skip_buffer_removal
# The scan inputs' trees are mostly wire, and sign-off's minimum-RC
# extraction at fast took 0.066 ns more off the scan_en tree than this
# session's: two scan_en paths to SCE pins missed hold by up to 0.026 ns
# there (run signoff_03) with 0.04 ns here. Their repair reads a minimum
# input delay 0.1 ns lower, which is put back before the constraints are
# written.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay -clock scan_clk -min -0.1 $scan_inputs
#
# The SRAMs' clock pins, which the step above may delay, read 0.04 ns less
# hold slack at sign-off's fast corner than here on their inputs (0.010
# against 0.05, run route_28): their repair takes 0.04 ns more uncertainty,
# which is also taken off before the constraints are written.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set_clock_uncertainty -hold 0.09 $sram_clock_pins
repair_timing -hold -hold_margin 0.05
unset_clock_uncertainty -hold $sram_clock_pins

# SRAM inputs behind delay cells
#
# The hold repair strings delay cells toward the SRAM inputs, and a delay
# cell that drove the last wire to a codebook pin gave it a 0.99 ns edge at
# slow against the macro's 0.60 ns limit (run signoff_08). A second slew
# repair over the whole design lengthened a reset tree by 3 ns there (run
# route_34), so only such pins take a buffer of their own beside them,
# which also adds to their hold.
estimate_parasitics -global_routing
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
set slow_inputs 0
foreach pin $sram_inputs {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 0.45 || [get_nets -quiet -of_objects $pin] eq ""} {
    continue
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] -location [pin_location $pin] \
    -buffer_name sram_input_buffer_$slow_inputs -net_name sram_input_buffer_${slow_inputs}_net]
  set_dont_touch $buffer
  utl::info FLW 1107 [format "%s: %.3f ns edge, buffered." [get_full_name $pin] $slew]
  incr slow_inputs
}
utl::info FLW 1108 "$slow_inputs SRAM inputs with slow edges buffered."
set_input_delay -clock scan_clk -min 0.0 $scan_inputs

detailed_placement

# Routes of the repair
set count [route_changed $before $rewired $::env(REPORTS_DIR)/7_eco_route_drc.rpt]
utl::info FLW 1101 "The repair touched $count nets."

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_with_lef_cuts $platform/rcx_patterns.rules $output.spef
read_spef $output.spef
report_tns
report_wns
report_worst_slack -min

write_db $output.odb
write_def $output.def
write_verilog -remove_cells [find_physical_only_masters] $output.v
write_sdc -no_timestamp $output.sdc
