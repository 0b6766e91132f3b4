# rast_valid and test_mode swap places, so a rasterizer pin lies on the west edge.
s/^    - rast_valid + NET rast_valid /    - case_pin + NET case_pin /
s/^    - test_mode + NET test_mode /    - rast_valid + NET rast_valid /
s/^    - case_pin + NET case_pin /    - test_mode + NET test_mode /
