# Layout database as DEF and Verilog, for the tools that cannot read the database
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)

# The netlist holds no cells without function, such as bond pads and fillers
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isCover] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "PAD SPACER"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
