# Scan flops in place of plain flops

set db [ord::get_db]
set block [ord::get_db_block]
set scan_equivalent {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# A master with more pins cannot be swapped in place, so each flop is
# rebuilt under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_equivalent $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster [dict get $scan_equivalent $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

# No plain flop may remain for full scan
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SCE] eq "NULL"
      && [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
    utl::warn FLW 201 "Flop [$inst getName] ([$master getName]) has no scan twin."
    incr left
  }
}
utl::info FLW 202 "Swapped $swapped flops to scan flops."
if {$left > 0} {
  utl::error FLW 203 "$left flops have no scan twin."
}
