# Sign-off configuration of release 1.1 (revision 0x02): the clipping monitor as a functional ECO on release 1.0
include = ["signoff/moresca_dpd.limits.toml", "signoff/moresca_dpd.modes.toml", "signoff/moresca_dpd.common.toml"]
design = "eco/clip/design.json"

[vars]
variant = "clip_eco"

# Equivalence is proved against the patched RTL's synthesis
[files]
synth = "build/flow/results/asap7/moresca_dpd/clip/1_2_yosys.v"
odb = "build/flow/results/asap7/moresca_dpd/$variant/6_final.odb"
gds = "build/flow/results/asap7/moresca_dpd/$variant/6_final.gds"

[frozen]
start = "build/flow/results/asap7/moresca_dpd/base_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_added"
max = 200
