#!/bin/sh
# Writes the top's LEF $1 to $2 without the pin of pulser_out[57]
sed '/^ *PIN pulser_out\[57\]$/,/^ *END pulser_out\[57\]$/d' "$1" > "$2" || { rm -f "$2"; exit 1; }
! grep -q 'pulser_out\[57\]' "$2" || { rm -f "$2"; exit 1; }
