# One M9 strap drawn 3 um wide instead of 4 um.
0,/NEW M9 4000 /s/NEW M9 4000 /NEW M9 3000 /
