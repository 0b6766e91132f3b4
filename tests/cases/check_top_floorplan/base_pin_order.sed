# scan_in[0] and scan_out[0] swap places.
s/^    - scan_in\[0\] + NET scan_in\[0\] /    - case_pin + NET case_pin /
s/^    - scan_out\[0\] + NET scan_out\[0\] /    - scan_in[0] + NET scan_in[0] /
s/^    - case_pin + NET case_pin /    - scan_out[0] + NET scan_out[0] /
