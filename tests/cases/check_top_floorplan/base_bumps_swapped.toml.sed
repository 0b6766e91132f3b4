# The VDD and VSS bump points swapped, so each lies on a strap of the other rail.
s/^sources\.VDD =/sources.case =/
s/^sources\.VSS =/sources.VDD =/
s/^sources\.case =/sources.VSS =/
