# Duqm-SRF hub partition, revision B
include = ["signoff/srf_hub_revb.limits.toml", "signoff/srf_hub.limits.toml"]
design = "designs/srf_hub.json"

# Revision A's routed hub is kept in build/srf_hub_reva, and the ECO writes
# revision B into build/srf_hub_revb. The RTL is frozen, so the synthesized
# netlist is revision A's.
[files]
synth = "build/srf_hub_reva/results/1_2_yosys.v"
odb = "build/srf_hub_revb/results/6_final.odb"
gds = "build/srf_hub_revb/results/6_final.gds"

# The hub's network pins face the spine in both revisions, so every pin of
# the hub is held. Its revision B is revision A's layout unchanged, which
# the frozen check refuses to compare with itself; `make revb-same` stands
# in, and signoff/pending says so.
[frozen]
start = "build/srf_hub_reva/results/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# Revision A constraints, then the memory budgets of revision B
[[mode]]
name = "func"
sdc = ["constraints/srf_hub.sdc", "constraints/srf_hub_revb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srf_hub_shift.sdc"]

# SRAM of the banks, which the top-level testbench simulates around the hub
[[macro]]
name = "fakeram_256x128"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis, and the RTL ties scan_out low"

# Partition budgets in the functional mode, as in revision A apart from the
# memory channels, whose budget stands in the revision B limits
[[timing.port]]
name = ["net_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["lane_out_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["lane_in_*", "lane_pull"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["start_*", "hub_grant"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["out_done"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["core_rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Scan shift, 30% of the period on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
