# Sign-off configuration of the 1.25 GHz grade (revision 0x02), a new base with spare cells
include = ["signoff/moresca_dpd_1250.limits.toml", "signoff/moresca_dpd.common.toml"]
design = "design_1250.json"

[vars]
variant = "g1250_eco"

[[mode]]
name = "func"
sdc = ["flow/moresca_dpd.sdc"]
vars = { MODE = "func", MORESCA_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["flow/moresca_dpd.sdc"]
vars = { MODE = "shift", MORESCA_GRADE = "1250" }

# Equivalence is proved against the grade's own synthesis of the patched sources
[files]
synth = "build/flow/results/asap7/moresca_dpd/g1250/1_2_yosys.v"
odb = "build/flow/results/asap7/moresca_dpd/$variant/6_final.odb"
gds = "build/flow/results/asap7/moresca_dpd/$variant/6_final.gds"
