# Duqm-SRF hub partition (srf_hub), revision B: limits that bind ahead of the locked ones

# Memory channel budget of revision B at the hub's pins: the top's 555 ps
# plus the 23 ps of the top's port buffer ring, derived as in revision A
[[timing.port]]
name = ["mem0_*", "mem1_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

# Changed instances, at most 2% of the hub's 30,996 cells after global route
# (close-1). A removed cell counts as a change as well.
[[goal]]
figure = "changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 619
