# Macros, inserted scan and crossings of moresca_dpd, shared by every configuration
patience = 4

# axi_clk is clk divided by two at the source, rising edges aligned, and the SDC times the two together
related_clocks = [["axi_clk", "clk"]]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# scan flops and chains come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; scan_out is driven only by the stitched chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in its own domain"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits [1:0] of AXI4-Lite are ignored (interface, AXI4-Lite slave)"
