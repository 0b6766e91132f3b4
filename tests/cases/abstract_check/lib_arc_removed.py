import sys

from spoil_liberty import timing_groups

text = open(sys.argv[1]).read()
for start, end, group in timing_groups(text, "quad_valid"):
    if "timing_type : setup_rising;" in group:
        text = text[:start] + text[end:]
        break
open(sys.argv[2], "w").write(text)
