#!/bin/sh
# Writes the kit's technology LEF to $1 without the DCCURRENTDENSITY of Metal1
sed '/^LAYER Metal1$/,/^END Metal1$/{/DCCURRENTDENSITY/d}' "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" > "$1" || { rm -f "$1"; exit 1; }
