#!/usr/bin/env python3
"""Static drop at the sensor's supply pins, from the voltage tables of a sign-off run."""

import argparse
import csv
import re
import sys
from pathlib import Path

LIMIT_PCT = 1.5
SENSOR = "u_sensor"


def fail(message):
    print(f"check_sensor_ir: FAIL {message}")
    sys.exit(1)


def supply_volts(folder):
    # The drop analysis states the rail's voltage in its own script
    script = folder / "VDD.tcl"
    if not script.is_file():
        fail(f"no {script}")
    match = re.search(r'set ::so::volts "([0-9.]+)"', script.read_text())
    if not match:
        fail(f"no supply voltage in {script}")
    return float(match.group(1))


def sensor_voltages(table, net):
    if not table.is_file():
        fail(f"no {table}")
    found = []
    with table.open() as handle:
        rows = csv.reader(handle)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{table} has an unknown header")
        for row in rows:
            if len(row) != 6:
                fail(f"{table} has a line of {len(row)} fields")
            if row[0] == SENSOR and row[1] == net:
                found.append(float(row[5]))
    if not found:
        fail(f"no {net} pin of {SENSOR} in {table}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="build/signoff/alphorn_mrg/ir",
                        help="the ir folder of a whole sign-off run")
    folder = Path(parser.parse_args().folder)

    volts = supply_volts(folder)
    print(f"check_sensor_ir: reading {folder}, supply {volts:.3f} V")
    drops = {
        "VDD": max(volts - v for v in sensor_voltages(folder / "VDD.voltage.csv", "VDD")),
        "VSS": max(sensor_voltages(folder / "VSS.voltage.csv", "VSS")),
    }
    failed = False
    for net, drop in drops.items():
        percent = 100.0 * drop / volts
        verdict = "PASS" if percent <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"check_sensor_ir: {verdict} {SENSOR} {net} drop {1000 * drop:.2f} mV, {percent:.2f}% "
              f"({LIMIT_PCT}% at most)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
