# Duqm-SRF bank partition (srf_bank), revision B: limits that bind ahead of the locked ones

# Changed instances, at most 2% of the bank's 22,355 placed cells (close-1).
# A removed cell counts as a change as well.
[[goal]]
figure = "changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 447
