# quad_valid on M7, above the partition's top layer.
/^    - quad_valid + NET/,/;/s/LAYER M5/LAYER M7/
