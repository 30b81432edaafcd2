# Modes of the 1.125 GHz grade, shared by releases 1.0 and 1.1
[[mode]]
name = "func"
sdc = ["flow/moresca_dpd.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/moresca_dpd.sdc"]
vars = { MODE = "shift" }
