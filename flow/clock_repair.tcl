# Clock schedule on the built tree, then setup and hold repair

# The port budgets follow the tree once it is built, so the constraints are
# read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::delay_cell sg13g2_buf_4
set ::delay_count 0

# Late clock latency of a pin from its clock's edge at the port
proc clock_latency {pin edge} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  return [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

proc pins_latency {pins} {
  set values {}
  foreach pin $pins {
    lappend values [clock_latency $pin rise]
  }
  return [mean $values]
}

# Chain of buffers ahead of some clock pins, added one at a time until the
# pins' mean latency is within half a buffer of the target. The chain sits
# by the pins and is kept from the repair that follows.
proc delay_clock_pins {pins target label} {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set location [list [ord::dbu_to_microns [expr {round([mean $xs])}]] [ord::dbu_to_microns [expr {round([mean $ys])}]]]
  set before [pins_latency $pins]
  set latency $before
  set step 0.12
  set added 0
  while {$latency < $target - $step / 2 && $added < 20} {
    set name clock_delay_$::delay_count
    set buffer [insert_buffer -buffer_cell $::delay_cell -load_pins $pins -load_pins_on_diff_nets \
      -location $location -buffer_name $name -net_name ${name}_net]
    set_dont_touch $buffer
    incr ::delay_count
    incr added
    estimate_parasitics -placement
    set after [pins_latency $pins]
    set step [expr {max(0.05, $after - $latency)}]
    set latency $after
  }
  utl::info FLW 1001 [format "%s: latency %.3f to %.3f ns against %.3f, %d buffers." \
    $label $before $latency $target $added]
}

# Registers of the core clock
#
# The AFE port registers are scheduled below and the SRAMs have their own
# target, so the mean is taken over every other register.
set core_registers {}
set sram_pins {}
foreach pin [all_registers -clock_pins -rise_clock core_clk] {
  set instance [get_cells -of_objects $pin]
  set name [get_full_name $instance]
  if {[string match RM_IHPSG13_* [get_property $instance ref_name]]} {
    lappend sram_pins $pin
  } elseif {![regexp {^u_core\.u_tx_out\.u_port_[ab]\.} $name]} {
    lappend core_registers $pin
  }
}
set latencies {}
foreach pin $core_registers {
  lappend latencies [clock_latency $pin rise]
}
set register_latency [mean $latencies]
set latest_register [tcl::mathfunc::max {*}$latencies]
utl::info FLW 1002 [format "Core clock registers: %d, latency %.3f ns on average, %.3f at most." \
  [llength $core_registers] $register_latency $latest_register]

# Early and late bounds of the schedule
#
# The early pins go 0.3 ns ahead of the registers' mean, but no further
# than 0.5 ns ahead of the latest register, and the late ones at most
# 0.5 ns behind the early ones. That keeps 0.1 ns of the 0.6 ns skew limit
# for what extraction and routing change.
set early_bound [expr {max($register_latency - 0.3, $latest_register - 0.5)}]
set late_bound [expr {$early_bound + 0.5}]

# SRAM clock pins 0.3 ns early
#
# The tree builder clocks the SRAMs by their own insertion delay, up to
# 0.9 ns ahead of the registers. Each clock pin is delayed to the early
# bound, about 0.3 ns ahead, which the SRAM budgets of the specification
# assume: it takes that much off each input hold requirement and gives the
# read paths as much more.
foreach pin $sram_pins {
  delay_clock_pins [list $pin] $early_bound [get_full_name $pin]
}

# Branches of the tree
#
# A branch takes a buffer every 300 um from the net of the tree that
# reaches its place first.
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
set branch_step [expr {round(300.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Late delay from the launching edge to a pad, at the slow corner
proc pad_delay {port edge clock} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::get_port_pin_error port $port] vertices] 0] $edge max]
  return [expr {([$path arrival] - [lindex [[get_clocks $clock] waveform] 0]) * 1e9}]
}

# The data leave on the falling edge of core_clk. The scan clock, which
# these constraints leave free on the same pad, falls later in its period,
# so each data pad's delay counts from the clock edge that starts its path.
# The path starts at its register's output, and the path to the register's
# clock pin starts at the clock's edge at the port.
proc data_pad_delay {data edge} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::get_port_pin_error port $data] vertices] 0] $edge max]
  set register [[[$path start_path] pin] instance]
  set clock_pin [get_pins [get_full_name $register]/CLK]
  set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
  return [expr {([$path arrival] - [[$clock_path start_path] arrival]) * 1e9}]
}

# Largest lead of a port's data pads over its clock pad, at the slow corner
proc port_lead {port} {
  set leads {}
  set clock_pad [pad_delay [get_ports afe_${port}_clk] rise afe_${port}_clk]
  foreach data [get_ports afe_${port}_data*] {
    foreach edge {rise fall} {
      lappend leads [expr {$clock_pad - [data_pad_delay $data $edge]}]
    }
  }
  return [tcl::mathfunc::max {*}$leads]
}

# Tap nets of the branches: every net that a buffer of the core clock's
# tree drives, down from the pad
set tap_nets {}
set pending [list [[[[ord::get_db_block] findInst u_pad_core_clk.u_cell] findITerm p2c] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      lappend tap_nets $output
      lappend pending $output
    }
  }
}

# The tap that reaches a place first, at about 0.55 ns a millimetre of
# buffered wire
proc best_tap {tap_nets x y} {
  set best {}
  set best_time 1e9
  foreach net $tap_nets {
    set driver [net_driver $net]
    lassign [center_of $driver] tap_x tap_y
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set time [expr {[clock_latency [get_pins [$driver getName]/X] rise] + 0.55e-3 * $distance}]
    if {$time < $best_time} {
      set best $net
      set best_time $time
    }
  }
  return $best
}

# Scan clock into the MAC and SPI trees
#
# In scan modes the MAC and SPI trees take core_clk through their clock
# muxes. The tree builder hangs each mux's scan input on a leaf of the core
# tree, so their registers came 1.2 to 1.6 ns after the core's in the shift
# mode at slow, past sign-off's bound for registers on port paths (run
# signoff_02). Each scan input gets a branch of its own from the tap that
# reaches it first, and then delay buffers until the mux's registers fall
# within half a buffer of a point 0.1 ns ahead of the core registers' mean.
#
# The branch is long wire, which these estimates read differently from the
# extraction: against the core registers' mean, sign-off put the branches
# 0.06 ns earlier (MAC) and 0.17 ns later (SPI) than estimated here. The
# routed stage, on extracted wires, brings each branch onto the mean with
# buffers, which can only delay it, so the aim here is early.
proc branch_from_tap {iterm label tap_nets branch_master branch_step} {
  lassign [center_of [$iterm getInst]] x1 y1
  set net [best_tap $tap_nets $x1 $y1]
  lassign [center_of [net_driver $net]] x0 y0
  set count [expr {max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / $branch_step))}]
  for {set index 1} {$index <= $count} {incr index} {
    set name ${label}_branch_$index
    set buffer [odb::dbInst_create [ord::get_db_block] $branch_master $name]
    $buffer setLocation [expr {$x0 + ($x1 - $x0) * $index / ($count + 1)}] [expr {$y0 + ($y1 - $y0) * $index / ($count + 1)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set_dont_touch [get_cells $name]
  }
  $iterm disconnect
  $iterm connect $net
  global_connect
  estimate_parasitics -placement
  return $count
}

# Clock pins below a net of a clock tree, through its buffers and clock
# gates
proc tree_clock_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {$pin in {CLK GATE_N A_CLK B_CLK}} {
        lappend pins [get_pins [$inst getName]/$pin]
      }
    }
  }
  return $pins
}

foreach mux {mac spi} {
  set cell u_core.u_clk_rst.u_${mux}_clk_mux.u_cell
  set db_cell [[ord::get_db_block] findInst $cell]
  set scan_pin [get_pins $cell/A1]
  set registers [tree_clock_pins [[$db_cell findITerm X] getNet]]
  # Scan mode alone, so that every latency below comes through the scan input
  set_case_analysis 1 [get_pins $cell/S]
  set before [pins_latency $registers]
  set aim [expr {$register_latency - 0.1}]
  set target [expr {[clock_latency $scan_pin rise] + $aim - $before}]
  set count [branch_from_tap [$db_cell findITerm A1] scan_${mux} $tap_nets $branch_master $branch_step]
  set latency [clock_latency $scan_pin rise]
  set added 0
  set step 0.12
  while {$latency + $step / 2 < $target && $added < 12} {
    set name clock_delay_$::delay_count
    set buffer [insert_buffer -buffer_cell $::delay_cell -load_pins [list $scan_pin] \
      -buffer_name $name -net_name ${name}_net]
    set_dont_touch $buffer
    incr ::delay_count
    incr added
    estimate_parasitics -placement
    set after [clock_latency $scan_pin rise]
    set step [expr {max(0.05, $after - $latency)}]
    set latency $after
  }
  utl::info FLW 1006 [format "%s: %d registers at %.3f ns in scan modes, %.3f after %d branch and %d delay buffers, against %.3f." \
    $cell [llength $registers] $before [pins_latency $registers] $count $added $aim]
  unset_case_analysis [get_pins $cell/S]
}

# SPI clock for the inputs
#
# spi_cs_n and spi_mosi change up to 22 ns after the falling edge of
# spi_sclk, 3 ns ahead of the rising edge that samples them, and the shift
# register sits about 2 mm from their south pads. In scan_shift the same
# inputs change at the scan clock's edge while the SPI registers sit at the
# core's latency, so spi_mosi also carries about 2.5 ns of hold delay at
# slow. Buffers ahead of the SPI clock mux's functional input put its
# registers at about 2.9 ns, inside the 3.5 ns insertion limit, which gives
# the inputs that time back: at 2.5 ns spi_mosi kept from -0.014 to +0.214
# ns of setup at slow. The scan clock does not pass these buffers, and the
# SPI paths that start on the rising edge keep over 20 ns of hold and setup
# slack.
set spi_cell u_core.u_clk_rst.u_spi_clk_mux.u_cell
set spi_registers [tree_clock_pins [[[[ord::get_db_block] findInst $spi_cell] findITerm X] getNet]]
set functional_pin [get_pins $spi_cell/A0]
set_case_analysis 0 [get_pins $spi_cell/S]
set before [pins_latency $spi_registers]
delay_clock_pins [list $functional_pin] [expr {[clock_latency $functional_pin rise] + 2.9 - $before}] "$spi_cell/A0"
utl::info FLW 1009 [format "SPI registers: latency %.3f to %.3f ns." $before [pins_latency $spi_registers]]
unset_case_analysis [get_pins $spi_cell/S]

# Setup slack of a port's data pads at the slow corner, estimated
#
# With two corners loaded the generated clocks' latency mixes them, so the
# board's setup check is rebuilt from the late delays to the pads: late
# data against the clock pad's early delay, with the uncertainty and the
# duty cycle's 0.5 ns, the 4 ns output delay and the credit for the tree
# up to the port's root.
proc port_setup_slack {port root_latency} {
  set ratio [expr {0.95 / 1.05}]
  set clock_early [expr {[pad_delay [get_ports afe_${port}_clk] rise afe_${port}_clk] * $ratio}]
  set credit [expr {$root_latency * (1.0 - $ratio)}]
  set worst 1e9
  foreach data [get_ports afe_${port}_data*] {
    foreach edge {rise fall} {
      set lag [expr {[data_pad_delay $data $edge] - $clock_early}]
      set worst [expr {min($worst, 5.0 - 0.5 - 0.3 - 4.0 + $credit - $lag)}]
    }
  }
  return $worst
}

# Buffer that drives some pins from a net, at their centre, or an
# inverter where a master with pin Y is given
proc leaf_buffer {pins net name {master sg13g2_buf_8}} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [center_of [[sta::sta_to_db_pin $pin] getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set leaf [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $leaf setSigType CLOCK
  set output [$buffer findITerm X]
  if {$output eq "NULL"} {
    set output [$buffer findITerm Y]
  }
  $output connect $leaf
  set old_nets {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $leaf
  }
  set_dont_touch [get_cells $name]
  return [lsort -unique $old_nets]
}

# Tree buffers left without a load after their pins moved, by net name,
# once both ports are done
proc remove_unloaded {names} {
  set block [ord::get_db_block]
  while {[llength $names] > 0} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    utl::info FLW 1008 "Removed [$driver getName], which had no load left."
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend names [$input getName]
  }
}

# Output stage of every data pad of a port, beside the bit's register: a
# two-input NOR with its inputs joined, then an inverter that takes the
# wire to the pad. The NOR's rise through its series pull-up makes a falling
# data edge later than a rising one (about 0.20 against 0.12 ns at slow,
# 0.09 against 0.06 at fast), which offsets part of the output pad's faster
# fall (0.28 ns at slow, 0.44 at fast at 10 pF). A four-input NOR (0.40
# against 0.13 ns at slow) made the falling data 0.14 ns later than the
# rising ones at slow, where with the 45/55% duty cycle the latest data
# edge sets the board's setup and the earliest the match. The nets up to
# the pad are kept from the repair.
proc data_stage {port} {
  set block [ord::get_db_block]
  set nor_master [[ord::get_db] findMaster sg13g2_nor2_1]
  set inv_master [[ord::get_db] findMaster sg13g2_inv_4]
  for {set bit 0} {$bit < 12} {incr bit} {
    set register [lindex [get_cells u_core.u_tx_out.u_port_${port}.data\[$bit\]*] 0]
    set location [[$block findInst [get_full_name $register]] getLocation]
    set pad_pin [[$block findInst u_pad_afe_${port}_data_${bit}.u_cell] findITerm c2p]
    set data_net [$pad_pin getNet]
    set name afe_${port}_data_${bit}_stage
    set nor [odb::dbInst_create $block $nor_master ${name}_nor]
    set inv [odb::dbInst_create $block $inv_master ${name}_inv]
    foreach inst [list $nor $inv] {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
    foreach pin {A B} {
      [$nor findITerm $pin] connect $data_net
    }
    set inverted [odb::dbNet_create $block ${name}_inverted]
    [$nor findITerm Y] connect $inverted
    [$inv findITerm A] connect $inverted
    set pad_net [odb::dbNet_create $block ${name}_pad]
    $pad_pin disconnect
    $pad_pin connect $pad_net
    [$inv findITerm Y] connect $pad_net
    foreach cell [list ${name}_nor ${name}_inv] {
      set_dont_touch [get_cells $cell]
    }
    foreach net [list $data_net $inverted $pad_net] {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  global_connect
  estimate_parasitics -placement
}

# AFE ports
#
# Each port's data leave on the falling edge of core_clk and its forwarded
# clock rises on the rising edge. The input pad's falling edge, about 0.7 ns
# later than its rising edge at slow and 0.4 ns at fast, is then on the data
# path, and the clock path, made of core cells alone, is lengthened to
# match it at slow; at fast the data then lag their clock a little, which
# the output pads' faster fall makes up for. The specification's section on
# forwarded clocks derives the window.
set emptied {}
foreach port {a b} {
  set prefix u_core.u_tx_out.u_port_${port}
  set rise_pin [get_pins [get_full_name [lindex [get_cells ${prefix}.rise_phase*] 0]]/CLK]
  set falling_pins [get_pins -of_objects [get_cells "${prefix}.data* ${prefix}.fall_phase*"] -filter "name == CLK"]

  # Output of the clock
  #
  # The flip-flops behind the exclusive OR come out of synthesis at the
  # smallest size, and the gate itself, whose library has one size only,
  # takes 0.8 ns at the slow corner to drive the pad over the wire from the
  # core's edge. Both flip-flops are sized up, and a buffer takes the pad.
  foreach cell [get_cells "${prefix}.fall_phase* ${prefix}.rise_phase*"] {
    if {[get_property $cell ref_name] eq "sg13g2_sdfrbpq_1"} {
      replace_cell $cell sg13g2_sdfrbpq_2
    }
  }
  set gate [[ord::get_db_block] findInst ${prefix}.u_clock_xor.u_cell]
  lassign [center_of $gate] gate_x gate_y
  set gate_location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]
  set pad_buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins [$gate getName]/X]] \
    -location $gate_location -buffer_name afe_${port}_clock_pad_buffer -net_name afe_${port}_clock_pad]
  set_dont_touch $pad_buffer
  set pad_buffer_input [get_pins [get_full_name $pad_buffer]/A]

  # Data output stage
  data_stage $port

  # Port clock root
  #
  # The board's setup window charges 5% of on-chip variation on both the
  # data and the clock path, about 0.7 ns at the slow corner, and returns it
  # only for the part of the tree that both share. Every flip-flop of a
  # port therefore hangs on one root buffer by the port's registers, fed by
  # a branch of its own from the tap that reaches it first, so that the
  # whole branch counts as common.
  set xs {}
  set ys {}
  foreach pin [concat $falling_pins [list $rise_pin]] {
    lassign [center_of [[sta::sta_to_db_pin $pin] getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set x1 [expr {round([mean $xs])}]
  set y1 [expr {round([mean $ys])}]
  set net [best_tap $tap_nets $x1 $y1]
  lassign [center_of [net_driver $net]] x0 y0
  set count [expr {max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / $branch_step))}]
  for {set index 1} {$index <= $count} {incr index} {
    set name afe_${port}_root_branch_$index
    set buffer [odb::dbInst_create [ord::get_db_block] $branch_master $name]
    $buffer setLocation [expr {$x0 + ($x1 - $x0) * $index / $count}] [expr {$y0 + ($y1 - $y0) * $index / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set_dont_touch [get_cells $name]
  }
  set root_net $net

  # Falling-edge flip-flops
  #
  # The data registers and the falling-edge flip-flop of the clock take two
  # inverters of the port's own off the root, north and south, each as
  # their leaf. Their latency includes the input pad's falling edge and
  # must stay within the latest register, so no buffer stage is added.
  # Synthesis gives all of them one inverter for both ports, which is left
  # without a load and removed.
  set sorted [lsort -command {apply {{a b} {
    set ya [[[sta::sta_to_db_pin $a] getInst] getBBox]
    set yb [[[sta::sta_to_db_pin $b] getInst] getBBox]
    expr {[$ya yMin] - [$yb yMin]}
  }}} $falling_pins]
  set half [expr {([llength $sorted] + 1) / 2}]
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  foreach group $groups side {south north} {
    foreach old_net [leaf_buffer $group $root_net afe_${port}_leaf_$side sg13g2_inv_8] {
      lappend emptied [$old_net getName]
    }
  }

  # Rising-edge flip-flop on a leaf of its own
  foreach old_net [leaf_buffer [list $rise_pin] $root_net afe_${port}_leaf_rise] {
    lappend emptied [$old_net getName]
  }
  global_connect
  estimate_parasitics -placement
  set root_latency [clock_latency [get_pins afe_${port}_root_branch_${count}/X] rise]

  # Falling-edge group near the late bound
  #
  # Where the root is shallow, inverter pairs ahead of its last branch
  # buffer delay the whole port. The delay is common to the data and the
  # clock, so it also adds to the credit of the board's setup window, and a
  # pair delays a rising and a falling edge alike, which the two paths take.
  set target [expr {$late_bound - 0.1}]
  set before [pins_latency $falling_pins]
  set pairs [expr {max(0, int(floor(($target - $before) / 0.1)))}]
  if {$pairs > 0} {
    set load [[[ord::get_db_block] findInst afe_${port}_root_branch_$count] findITerm A]
    set net [$load getNet]
    lassign [center_of [$load getInst]] x y
    for {set index 1} {$index <= 2 * $pairs} {incr index} {
      set name afe_${port}_root_pair_$index
      set inverter [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_2] $name]
      $inverter setLocation [expr {$x - 2000 * $index}] $y
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $net
      set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
      $net setSigType CLOCK
      [$inverter findITerm Y] connect $net
      set_dont_touch [get_cells $name]
    }
    set branch [$load getInst]
    $branch setDoNotTouch 0
    $load disconnect
    $load connect $net
    $branch setDoNotTouch 1
    global_connect
    estimate_parasitics -placement
    set root_latency [clock_latency [get_pins afe_${port}_root_branch_${count}/X] rise]
  }
  set latency [pins_latency $falling_pins]
  utl::info FLW 1005 [format "Port %s: root at %.3f ns after %d branch buffers and %d inverter pairs, falling-edge flops %.3f to %.3f ns against %.3f." \
    $port $root_latency $count $pairs $before $latency $target]

  # Rising-edge flip-flop
  #
  # It goes about 0.45 ns ahead of the falling-edge flops, which keeps the
  # port within the skew limit and makes up part of the input pad's slower
  # falling edge, and no earlier than the early bound. The extraction puts
  # the registers about 0.1 ns later than these estimates, so the bound is
  # taken 0.1 ns later.
  set rise_target [expr {max($early_bound + 0.1, $latency - 0.45)}]
  delay_clock_pins [list $rise_pin] $rise_target "afe_$port rise-phase flip-flop"

  # Forwarded clock as late as the match allows
  #
  # Buffers between the gate and the pad buffer delay both edges of the
  # clock alike. With the 45/55% duty cycle the board's setup window at
  # slow wants the data pads further ahead of their clock pad than the
  # 0.5 ns match allows, so the clock takes buffers for as long as no data
  # pad then leads it by more than 0.42 ns at slow as estimated here.
  # Sign-off's extraction read 0.01 to 0.05 ns more lead than this estimate
  # on the layout from release 1.3's RTL.
  set slack [port_setup_slack $port $root_latency]
  set lead [port_lead $port]
  utl::info FLW 1003 [format "Port %s: data pads lead the clock pad by up to %.3f ns, setup slack %.3f ns." $port $lead $slack]
  set added 0
  set step 0.13
  while {$lead + $step <= 0.42 && $added < 16} {
    set name afe_${port}_clock_delay_$added
    unset_dont_touch $pad_buffer
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pad_buffer_input] \
      -location $gate_location -buffer_name $name -net_name ${name}_net]
    set_dont_touch $pad_buffer
    set_dont_touch $buffer
    incr added
    estimate_parasitics -placement
    set slack [port_setup_slack $port $root_latency]
    set before $lead
    set lead [port_lead $port]
    set step [expr {max(0.05, $lead - $before)}]
  }
  utl::info FLW 1004 [format "Port %s: %d clock delay buffers, data pads lead the clock pad by up to %.3f ns, setup slack %.3f ns." \
    $port $added $lead $slack]
}
remove_unloaded [lsort -unique $emptied]

# Scan inputs behind the forwarded clocks' flip-flops
#
# Each flip-flop's output is a clock net of its generated clock, which the
# repair leaves alone, and the rising-edge one is clocked late on purpose:
# the next flop of its scan chain missed hold by 0.04 ns at fast (run
# route_31). Every other load of these outputs takes a delay cell here.
set hold_cells 0
foreach flop [get_cells "u_core.u_tx_out.u_port_*.rise_phase* u_core.u_tx_out.u_port_*.fall_phase*"] {
  set output [get_pins [get_full_name $flop]/Q]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {![string match "*u_clock_xor*" [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads \
    -buffer_name afe_scan_hold_$hold_cells -net_name afe_scan_hold_${hold_cells}_net]
  set_dont_touch $buffer
  incr hold_cells
}
utl::info FLW 1007 "$hold_cells delay cells on the scan paths from the forwarded clocks' flip-flops."

detailed_placement
estimate_parasitics -placement

# Repair on the scheduled tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
