#!/bin/sh
# Links sign-off folder $1's report and IR results into $2, with the current of VDD.current.csv's
# line 3 made unreadable
set -e
rm -rf "$2"
mkdir -p "$2/ir"
ln -s "$(realpath "$1/report.json")" "$2/report.json"
for file in "$1"/ir/*; do ln -s "$(realpath "$file")" "$2/ir/"; done
rm "$2/ir/VDD.current.csv"
sed '3s/,[^,]*$/,not_a_current/' "$1/ir/VDD.current.csv" > "$2/ir/VDD.current.csv"
grep -q ',not_a_current$' "$2/ir/VDD.current.csv"
