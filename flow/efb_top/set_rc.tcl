# Signal wires at the top are estimated on M5. Most of its long nets cross a
# partition or a channel on M5 to M7, and the platform's average of the lower
# layers made the placer buffer them at two to three times their resistance.
set_wire_rc -signal -layer M5
