# Synthesis at the slow corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(SYNTH_OUT)
set top $::env(TOP)

set_thread_count $::env(THREADS)

# Libraries
# The standard cells come first, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF gives the wires, in place of the library's wire load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Cells
# Pads are only instantiated, never mapped, or input pads would serve as
# buffers. The clock gates are only instantiated too, and the rest follow
# the platform's list for the layout.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# Every register keeps its name and polarity, also those that are constant
# or equal from reset on, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
read_sdc $::env(SYNTH_SDC)

# Every pad stays, also those that only the scan chains will read
set_dont_touch [get_cells {u_pad_*.u_cell}]

# Build
synthesize -stages $out/stages
report_results
report_estimate -path_count 5
write_netlist $out/$top.v
report_cell_usage -flat
