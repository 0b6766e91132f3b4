import sys

from spoil_liberty import timing_groups

text = open(sys.argv[1]).read()
for start, end, _ in reversed(timing_groups(text, "quad_valid")):
    text = text[:start] + text[end:]
open(sys.argv[2], "w").write(text)
