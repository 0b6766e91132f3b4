# rast_data[63] renamed to a port that no group of the pin table names.
s/^    - rast_data\[63\] + NET rast_data\[63\] /    - rast_spare + NET rast_spare /
