# Duqm-SRF top level
include = "signoff/srf.limits.toml"
design = "design.json"

# ctl_clk is core_clk divided by two outside the block, with aligned rising edges.
related_clocks = [["core_clk", "ctl_clk"]]

# Partition views, abstracts of the routed partitions on sign-off's extraction,
# one corner a session. The top's back end runs in build/srf_top.
[vars]
views = "build/srf_top/views"

[files]
synth = "build/srf/results/1_2_yosys.v"
odb = "build/srf_top/results/6_final.odb"
gds = "build/srf_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srf_shift.sdc"]

# SRAM inside the banks
[[macro]]
name = "fakeram_256x128"

# Hardened partitions. Each names its own revision A sign-off run: revision
# B of a partition is the same layout, and its run (which stays open on the
# frozen check) would otherwise be the one found for this GDS.
[[macro]]
name = "srf_bank"
lef = "$views/srf_bank.lef"
gds = "build/srf_bank/results/6_final.gds"
report = "build/signoff/srf_bank/report.json"
lib = { slow = "$views/srf_bank_slow.lib", typical = "$views/srf_bank_typ.lib", fast = "$views/srf_bank_fast.lib" }

[[macro]]
name = "srf_hub"
lef = "$views/srf_hub.lef"
gds = "build/srf_hub/results/6_final.gds"
report = "build/signoff/srf_hub/report.json"
lib = { slow = "$views/srf_hub_slow.lib", typical = "$views/srf_hub_typ.lib", fast = "$views/srf_hub_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis, and the RTL ties scan_out low"

# Byte address bits below the 32-bit register word
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, and the interface specification (Registers) ignores address bits 1:0"

# Low bit of the AXI responses
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register port answers only OKAY (2'b00) or SLVERR (2'b10), as the interface specification (Registers) gives, so synthesis ties bit 0 low"
