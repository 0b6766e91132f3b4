"""Find the pins on one edge of an abstract LEF, for the spoiled cases."""

import re


def edge_pins(text, edge):
    """(name, start, end, layer line, rect numbers) of the signal pins on an edge."""
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = match.group(2)
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        on = {"south": y0 <= 0.001, "north": y1 >= height - 0.001,
              "west": x0 <= 0.001, "east": x1 >= width - 0.001}[edge]
        if on:
            pins.append((match.group(1), match.start(2) + rect.start(), match.start(2) + rect.end(), (x0, y0, x1, y1)))
    return pins
