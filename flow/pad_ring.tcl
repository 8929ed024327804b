# Pad ring with corners, I/O fillers and bond pads

set block [ord::get_db_block]
set die [$block getDieArea]
set bond_size 70.0
set seal_offset 70.0
set pad_depth 180.0
set ring_offset [expr {$bond_size + $seal_offset}]

# Some of the kit's supply pads break its rules where they abut another pad,
# so no two pads abut, and every gap holds at least 10 um of I/O filler.
set min_gap 10.0

proc pad_instance {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {![string match "PAD*" [[$inst getMaster] getType]]} {
      continue
    }
    if {$inst_name eq "u_pad_$name" || [string match "u_pad_$name\[./\]*" $inst_name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 101 "Pad u_pad_$name matches [llength $found] pad instances."
  }
  return [lindex $found 0]
}

# Supply connections of the ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad order by side
#
# North and south lists run west to east, west and east lists north to
# south. Each forwarded clock and the MAC clock sit in the middle of their
# data, between the two pads of an IO supply pair.
set mac_high {}
set mac_low {}
for {set bit 15} {$bit >= 8} {incr bit -1} {
  lappend mac_high mac_data_$bit
  lappend mac_low mac_data_[expr {$bit - 8}]
}
set west [concat {mac_buf_free mac_sym_start mac_valid} $mac_high \
  {iovdd_west_0 mac_clk iovss_west_0} $mac_low]

set east {}
foreach port {a b} supply {0 1} {
  for {set bit 11} {$bit >= 6} {incr bit -1} {
    lappend east afe_${port}_data_$bit
  }
  lappend east iovdd_east_$supply afe_${port}_clk iovss_east_$supply
  for {set bit 5} {$bit >= 0} {incr bit -1} {
    lappend east afe_${port}_data_$bit
  }
}

# Core supply pairs stand at about a quarter and three quarters of the north
# and south sides
set north {
  scan_in_0 scan_in_1 scan_in_2 vdd_north_0 vss_north_0 scan_in_3 scan_en
  scan_mode scan_out_0 vdd_north_1 vss_north_1 scan_out_1 scan_out_2 scan_out_3
}

# The core clock enters in the middle of the south side
set south {
  spi_sclk spi_cs_n vdd_south_0 vss_south_0 spi_mosi spi_miso core_clk
  rst_n irq vdd_south_1 vss_south_1 tx_en_a tx_en_b
}

# IO sites
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $ring_offset

# Pad positions
#
# Pads are spread evenly along the north, south and east rows. The west pads
# are packed toward the north end, where the MAC interface and the unpacker
# sit at the west end of the north channel.
proc place_side {row names length direction pitch anchor row_start min_gap} {
  set count [llength $names]
  set row_length [expr {$length - 2 * $row_start}]
  if {$pitch eq "spread"} {
    set pitch [expr {floor($row_length / $count)}]
  }
  if {$anchor eq "end"} {
    set first [expr {$row_start + $row_length - $count * $pitch}]
  } else {
    set first [expr {$row_start + ($row_length - $count * $pitch) / 2.0}]
  }
  if {$first < $row_start} {
    utl::error FLW 102 "Row $row holds $count pads at a pitch of $pitch um only if $row_length um are free."
  }

  # Rows run west to east and south to north
  if {$direction eq "descending"} {
    set names [lreverse $names]
  }

  foreach name $names {
    set inst [pad_instance $name]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set gap [expr {$pitch - $width}]
    if {$gap < $min_gap} {
      utl::error FLW 103 "Pads in row $row leave $gap um between them, less than $min_gap um."
    }
    place_pad -row $row -location [expr {round($first + $gap / 2.0)}] [$inst getName]
    set first [expr {$first + $pitch}]
  }
}

set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set row_start [expr {$ring_offset + $pad_depth}]
place_side IO_NORTH $north $die_width ascending spread center $row_start $min_gap
place_side IO_SOUTH $south $die_width ascending spread center $row_start $min_gap
place_side IO_EAST $east $die_height descending spread center $row_start $min_gap
place_side IO_WEST $west $die_height descending 90 end $row_start $min_gap

# Corners, fillers and abutment
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Bond pads outside each pad, as the platform places them
set pad_names {}
foreach name [concat $north $south $east $west] {
  lappend pad_names [[pad_instance $name] getName]
}
place_bondpad -bond bondpad_70x70 $pad_names -offset [list 5.0 [expr {-$bond_size}]]
remove_io_rows

# No pad left unplaced
foreach inst [$block getInsts] {
  if {[string match "PAD*" [[$inst getMaster] getType]] && ![$inst isFixed]} {
    utl::error FLW 104 "Pad [$inst getName] was not placed."
  }
}
