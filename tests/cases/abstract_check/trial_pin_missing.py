import sys

from spoil_liberty import pin_span

text = open(sys.argv[1]).read()
start, end = pin_span(text, "rb_start")
open(sys.argv[2], "w").write(text[:start] + text[end:])
