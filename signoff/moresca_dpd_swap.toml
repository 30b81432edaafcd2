# Sign-off configuration of release 2.1: the swap status mend as a functional ECO on release 2.0 (1.25 GHz grade)
include = ["signoff/moresca_dpd_1250.limits.toml", "signoff/moresca_dpd.common.toml"]
design = "eco/swap/design.json"

[vars]
variant = "swap_eco"

[[mode]]
name = "func"
sdc = ["flow/moresca_dpd.sdc"]
vars = { MODE = "func", MORESCA_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["flow/moresca_dpd.sdc"]
vars = { MODE = "shift", MORESCA_GRADE = "1250" }

# Equivalence is proved against the mended sources' synthesis at the grade's settings
[files]
synth = "build/flow/results/asap7/moresca_dpd/swap/1_2_yosys.v"
odb = "build/flow/results/asap7/moresca_dpd/$variant/6_final.odb"
gds = "build/flow/results/asap7/moresca_dpd/$variant/6_final.gds"

# A metal-only change: every cell of release 2.0, fill included, stays where it was
[frozen]
start = "build/flow/results/asap7/moresca_dpd/g1250_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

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
