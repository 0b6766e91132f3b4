import sys

from spoil_lef import edge_pins

# One north pin one slot east.
text = open(sys.argv[1]).read()
name, start, end, (x0, y0, x1, y1) = edge_pins(text, "north")[0]
text = text[:start] + f"RECT  {x0 + 0.096:g} {y0:g} {x1 + 0.096:g} {y1:g} ;" + text[end:]
open(sys.argv[2], "w").write(text)
