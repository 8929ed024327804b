# Abstract, netlists and parasitics of the final layout
source $::env(CHECK_SCRIPTS)/load_layout.tcl

# Cell views and the layout
read_corner typ_1p20V_25C
read_physical
set output $::env(HANDOFF_DIR)

# Abstract of the chip
file mkdir $output/lef
write_abstract_lef $output/lef/$::env(TOP).lef

# Netlists
# Cells without a signal pin (fillers, decoupling cells, pad-ring corners)
# are left out of the netlist without supplies.
file mkdir $output/verilog
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output/verilog/$::env(TOP).v
write_verilog -include_pwr_gnd $output/verilog/$::env(TOP).supplies.v

# Parasitics, when sign-off has none
# The kit's rule file has one corner, so each corner gets the same SPEF.
if {$::env(HANDOFF_EXTRACT) ne ""} {
  file mkdir $output/spef
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  foreach corner $::env(HANDOFF_EXTRACT) {
    write_spef $output/spef/$::env(TOP).$corner.spef
  }
}
