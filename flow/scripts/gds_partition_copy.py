# Partition GDS for the top's merge
#
# Every level's GDS writer names its generated via cells by their cut arrays
# alone (VIA_VIA56_3_2_66_58), so a partition and the top can hold cells of
# one name with different metal. The merge then adds the shapes of both into
# one cell, which widened the top's M6 via enclosures beyond the database's.
# The copy takes the partition's name in front of each via cell's name.

import klayout.db as db

layout = db.Layout()
layout.read(input)

# Rename the generated via cells
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{prefix}_{cell.name}"
        renamed += 1

layout.write(output)
print(f"gds_partition_copy: {renamed} via cells of {input} renamed with {prefix}_ in {output}")
