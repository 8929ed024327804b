# Core supply grid and SRAM straps

set block [ord::get_db_block]

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# TopMetal2 lines wider than 5 um need 5 um of space where they run side by
# side for over 50 um (TM2.bR), so the ring's two nets run 5 um apart and the
# strap pairs 6 um apart. The straps are 10 um wide at a 90 um pitch, which
# leaves the supply feeds room between the other net's straps. The stacks
# from Metal1 up to TopMetal1 are held to 12 columns of cuts, so that they
# take no more of the signal layers than those of narrower straps (runs
# place_02 and place_05). The ring is fed from the core supply pads after
# the grid is built.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 20.0 -spacings 5.0 \
  -core_offsets 5.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 6.0 -pitch 90.0 \
  -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 6.0 -pitch 90.0 \
  -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 12
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
#
# The SRAM supply pins run upright on Metal4. VDD! reaches only 38.8 um into
# the macro and VDDARRAY! only 18.9 um on the 64-word macro, so Metal5
# straps every 15 um cross each pin whatever the orientation.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 5.5 -pitch 15.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
