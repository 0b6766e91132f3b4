"""Cut and edit groups of a Liberty view's text, for the spoiled cases."""

import re
import sys


def group_end(text, start):
    """Index just past the group whose opening brace follows start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced group")


def pin_span(text, pin):
    match = re.search(r'^\s*pin\("' + re.escape(pin) + r'"\) \{', text, re.M)
    if not match:
        sys.exit(f"no pin {pin}")
    return match.start(), group_end(text, match.start())


def timing_groups(text, pin):
    """Spans of the timing groups of a pin, with their text."""
    start, end = pin_span(text, pin)
    spans = []
    for match in re.finditer(r"^\s*timing\(\) \{", text[start:end], re.M):
        group_start = start + match.start()
        group_stop = group_end(text, group_start)
        spans.append((group_start, group_stop, text[group_start:group_stop]))
    return spans
