# core_clk on M5 instead of M7.
/^    - core_clk + NET/,/;/s/LAYER M7/LAYER M5/
