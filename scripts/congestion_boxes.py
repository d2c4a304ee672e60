# ------------------------------------------------------------------------------
# congestion_boxes.py : overflow boxes of a global route congestion report
# ------------------------------------------------------------------------------

import re
import sys

box = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
found = 0
for line in open(sys.argv[1]):
    match = box.search(line)
    if match:
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in match.groups())
        print(f"hot {x1} {y1} {x2} {y2}")
        found += 1
if found == 0 and "violation" in open(sys.argv[1]).read():
    sys.exit("congestion report has markers but no box could be read")
