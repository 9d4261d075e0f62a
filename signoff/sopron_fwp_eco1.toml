include = ["signoff/sopron_fwp_eco1.limits.toml", "signoff/sopron_fwp_die.toml"]
design = "eco/sopron_fwp_eco1.json"
patience = 2

# release 1.1: the final database of sopron_fwp with ECO 1 added (make eco1)
[vars]
variant = "eco1"

[files]
synth = "build/flow/results/ihp-sg13g2/sopron_fwp/eco1_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/sopron_fwp/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/sopron_fwp/$variant/6_final.gds"

# The ECO adds cells in free sites and moves none, so the start's pads,
# pins, outline and every placed cell stay where release 1.0.1 has them.
[frozen]
start = "build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 is a functional change on the routed database of release 1.0.1, which the package and board keep"

# The patched RTL synthesizes to 350 cells more than release 1.0.1's
# (38,213 against 37,863, make eco1-synth), so the ECO with its repair
# buffers may add at most twice that.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# faults of the ECO level

[[fault]]
name = "least_height_unused"
patch = "tests/faults/eco1_least_height_unused.patch"
fails = "bench"

[[fault]]
name = "minimum_unread"
patch = "tests/faults/eco1_minimum_unread.patch"
fails = "bench"

[[fault]]
name = "moved_start_cell"
build = "openroad -exit -no_init -threads 1 -python tests/faults/move_start_cell.py build/flow/results/ihp-sg13g2/sopron_fwp/eco1/6_final.odb"
fails = "frozen"
needs = [
  "build/flow/results/ihp-sg13g2/sopron_fwp/eco1/6_final.odb",
  "build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.odb",
]
