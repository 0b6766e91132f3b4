import re
import sys

from spoil_liberty import timing_groups

# Every late rise time of quad_credit 5 ps later.
text = open(sys.argv[1]).read()
for start, end, group in timing_groups(text, "quad_credit"):
    if "rising_edge" in group and "sdf_cond" not in group:
        table = re.search(r"cell_rise\(\w+\) \{[^}]*?values\((.*?)\);", group, re.S)
        shifted = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + 5:g}", table.group(1))
        group = group[:table.start(1)] + shifted + group[table.end(1):]
        text = text[:start] + group + text[end:]
        break
open(sys.argv[2], "w").write(text)
