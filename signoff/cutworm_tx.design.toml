# Cutworm-TX: the design, its layout and benches, shared by the sign-off
# configurations of the final layout
include = ["signoff/cutworm_tx.limits.toml", "signoff/cutworm_tx.common.toml"]
design = "design.json"
patience = 3

# The layout is the routed one unless a run names another, such as the
# placed DEF with -D layout=build/layout/placed
[vars]
layout = "build/layout/final"

[files]
synth = "build/synth/cutworm_tx.v"
def = "$layout.def"
gds = "$layout.gds"

# The twiddle SRAM's enable rule, watched at its macro inside the design.
# The main bench also runs on netlists and so stays at the pins.
[[extra_bench]]
top = "memory_power_tb"
files = ["tb/cutworm_tb.sv", "tb/memory_power_tb.sv"]
plusargs = ["+test=spi"]
