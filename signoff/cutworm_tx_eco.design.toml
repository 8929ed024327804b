# Release 1.3: the mac_buf_free change as an ECO on release 1.2's final
# database. The patched RTL and bench are the copy that make builds from
# eco/mac_buf_free.patch, and the layout is the ECO stage's.
include = ["signoff/cutworm_tx.limits.toml", "signoff/cutworm_tx.common.toml"]
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/cutworm_tx.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# Release 1.2's final database is the start. The cells below are the ones
# that the ECO stage sweeps (its message FLW-1305): the old compare of the
# flag, which has no load once the register takes the new cone. Fill and
# decoupling cells, which the new cells replace, are not compared.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_059929_",
  "_059930_",
  "_059931_",
  "_059932_",
  "_059933_",
  "_059934_",
  "_059935_",
  "_059936_",
  "_059937_",
  "_059938_",
  "_091317_",
  "_091318_",
]
reason = "the ECO replaces the compare behind mac_buf_free and sweeps the old one; the new cells take the places of fill and decoupling cells"

# Bounds of the change, set from the estimate written before the first
# ECO run (eco/README.rst, section Estimate)
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 120

[[goal]]
figure = "cells_resized"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

# The twiddle SRAM's enable rule, watched at its macro inside the design,
# with the patched bench
[[extra_bench]]
top = "memory_power_tb"
files = ["build/eco/source/tb/cutworm_tb.sv", "build/eco/source/tb/memory_power_tb.sv"]
plusargs = ["+test=spi"]
