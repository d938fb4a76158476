# NILTAVA-DEMOD sign-off configuration of the metal-only ECO on release 1.3 (release 1.4)
# It runs at commit 3e50361, where make rebuilds release 1.3's layout and runs the metal ECO on it; later commits
# build a new layout and do not write the files that it names.
include = ["signoff/niltava_demod.limits.toml", "signoff/niltava_demod_common.toml"]

# The synthesized netlist stays the reference of equivalence, so that the check still compares the final
# netlist, written from the ECO's layout, with synthesis. Only the layout is the ECO's.
[files]
synth = "build/synth/niltava_demod.v"
def = "build/metal_eco/niltava_demod.def"
gds = "build/metal_eco/niltava_demod.gds"

# The start is release 1.3's routed layout, which make rebuilds unchanged from the same scripts
# Every routing and cut layer is held, so that a wire that moved anywhere but on the named nets fails.
[frozen]
start = "build/eco/niltava_demod.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = ["clk_core_tap_1433_634_23_net", "clk_core_head47_second_net", "clk_core_tap_2762_634_50_net"]
reason = "the three clock trunk nets whose met5 steps at the power grid's channel strap ends were 1.6 um wide get new met4 and met5 wires at the trunk's 3.2 um width and spacing; the supply grid is unchanged"

# A metal-only change: no cell added, removed, resized or moved, and exactly the three named nets routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 3
max = 3
