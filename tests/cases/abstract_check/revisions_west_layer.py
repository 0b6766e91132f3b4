import re
import sys

from spoil_lef import edge_pins

# One west pin on M6 instead of its own layer.
text = open(sys.argv[1]).read()
name, start, _, _ = edge_pins(text, "west")[0]
layer = text.rindex("LAYER", 0, start)
text = text[:layer] + re.sub(r"LAYER \S+ ;", "LAYER M6 ;", text[layer:start], count=1) + text[start:]
open(sys.argv[2], "w").write(text)
