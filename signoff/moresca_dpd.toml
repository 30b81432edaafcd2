# Sign-off configuration of the moresca_dpd block, release 1.0 (revision 0x01)
include = ["signoff/moresca_dpd.limits.toml", "signoff/moresca_dpd.modes.toml", "signoff/moresca_dpd.common.toml"]
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/moresca_dpd/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/moresca_dpd/$variant/6_final.odb"
gds = "build/flow/results/asap7/moresca_dpd/$variant/6_final.gds"
