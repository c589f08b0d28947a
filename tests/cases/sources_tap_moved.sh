#!/bin/sh
# Writes the top's sign-off sources $1 to $2 with the first VDD source moved to x = 1 um
sed -E '0,/^sources\.VDD = \[\["TopMetal2", [0-9.]+/s//sources.VDD = [["TopMetal2", 1.000/' "$1" > "$2" || { rm -f "$2"; exit 1; }
grep -q '^sources\.VDD = \[\["TopMetal2", 1\.000,' "$2" || { rm -f "$2"; exit 1; }
