import sys

from spoil_lef import edge_pins

# The two lowest east pins trade places.
text = open(sys.argv[1]).read()
pins = sorted(edge_pins(text, "east"), key=lambda pin: pin[3][1])
(_, first_start, first_end, _), (_, second_start, second_end, _) = pins[0], pins[1]
first, second = text[first_start:first_end], text[second_start:second_end]
if first_start < second_start:
    text = text[:first_start] + second + text[first_end:second_start] + first + text[second_end:]
else:
    text = text[:second_start] + first + text[second_end:first_start] + second + text[first_end:]
open(sys.argv[2], "w").write(text)
