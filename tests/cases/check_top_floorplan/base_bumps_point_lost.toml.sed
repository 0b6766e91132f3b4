# The first feed point of the first VDD bump lost.
s/^sources\.VDD = \[\[[^]]*\], /sources.VDD = [/
