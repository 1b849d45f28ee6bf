# Duqm-SRF top level (srf), revision B: limits that bind ahead of the locked ones

# Memory channel budget of revision B
[[timing.port]]
name = ["mem0_*", "mem1_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# Changed instances, at most 25% of the top's own 12,886 cells in revision
# A as signed off (signoff-28, close-12). A removed cell counts as a change
# as well.
[[goal]]
figure = "changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 3221
