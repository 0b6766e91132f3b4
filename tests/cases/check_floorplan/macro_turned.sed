# The first color bank in R0, so its pins face away from the lane gap.
s/\(u_lane0\.u_color_bank\.u_sram fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN/\1 N/
