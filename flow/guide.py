import os
import sys

sys.path.insert(0, "flow")
from placement_table import write_placement

# PASS ONE
# Pack and place with no region, the same seed and placer as the final run, and keep the place
# of every cell. The region script takes the stripe of each copy from it.
ctx.pack()
ctx.place()

write_placement(ctx, os.path.join(os.environ["KC_RUN_DIR"], "guide.csv"))
