#!/usr/bin/env python3
"""Input pins that break an antenna rule, from a sign-off run's antenna check.

usage: antenna_pins.py CHECK_DIR PINS_FILE

CHECK_DIR is the antenna folder of a sign-off run (check_antennas -report_file antenna.rpt,
with its log antenna.log). Writes the violating pins, inst/pin as the database names them, one
a line to PINS_FILE, and exits 1 when the report names none, or when their number differs from
the count of pin violations in the log.
"""
import re
import sys


def violating_pins(report):
    pins = []
    pin = None
    for line in report.splitlines():
        match = re.match(r"\s*Pin:\s+(\S+)", line)
        if match:
            pin = match.group(1)
            continue
        if line.startswith("Net:"):
            pin = None
        if "(VIOLATED)" in line:
            if pin is None:
                raise ValueError("a violation outside a pin's entry: " + line.strip())
            if pin not in pins:
                pins.append(pin)
    return pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, pins_file = sys.argv[1:]
    try:
        report = open(f"{folder}/antenna.rpt").read()
        log = open(f"{folder}/antenna.log").read()
    except OSError as error:
        sys.exit(f"antenna_pins: {error}")
    counts = re.findall(r"Found (\d+) pin violations", log)
    if len(counts) != 1:
        sys.exit(f"antenna_pins: {len(counts)} counts of pin violations in {folder}/antenna.log, one expected")
    try:
        pins = violating_pins(report)
    except ValueError as error:
        sys.exit(f"antenna_pins: {error}")
    if not pins:
        sys.exit(f"antenna_pins: no violating pin in {folder}/antenna.rpt")
    if len(pins) != int(counts[0]):
        sys.exit(f"antenna_pins: {len(pins)} violating pins read, the log counts {counts[0]}")
    with open(pins_file, "w") as out:
        out.write("".join(pin + "\n" for pin in pins))
    print(f"antenna_pins: {len(pins)} pins: " + " ".join(pins))


if __name__ == "__main__":
    main()
