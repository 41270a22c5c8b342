import csv
import json
import math
import os
import sys
import tomllib
from pathlib import Path

LIMIT_MW = 40.0
PARTS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"]


def number(value):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ValueError(repr(value))
    return float(value)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_power.py SIGNOFF_OUT CONFIG")
    run = Path(sys.argv[1])
    config = tomllib.loads(Path(sys.argv[2]).read_text())
    try:
        limit_mw = float(os.environ.get("LIBERTY_POWER_LIMIT_MW", LIMIT_MW))
    except ValueError:
        sys.exit(f"FAIL: LIBERTY_POWER_LIMIT_MW is {os.environ['LIBERTY_POWER_LIMIT_MW']!r}, not a power in mW")
    failures = 0

    # SIGN-OFF FIGURES
    path = run / "report.json"
    if not path.is_file():
        sys.exit(f"FAIL: no {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL: {path} holds no figures ({error!r})")
    names = ["power_mw"] + [f"{part}_power_mw" for part in PARTS] + ["workload_ns", "workload_energy_nj"]
    read = {}
    for name in names:
        if name not in figures:
            print(f"FAIL: no {name} in {path}")
            failures += 1
            continue
        try:
            read[name] = number(figures[name])
        except ValueError as error:
            print(f"FAIL: unparsed {name} in {path}: {error}")
            failures += 1
    if failures:
        sys.exit(1)
    for name in names:
        print(f"FIGURE {name} {read[name]:.3f}")

    # ADDED MACRO POWER
    # Sign-off adds power.macro_mw to every instance of the master, so the
    # copies are counted in the run's own instance table.
    table = run / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"FAIL: no {table}")
    with table.open() as handle:
        masters = [row.get("cell") for row in csv.DictReader(handle, delimiter="\t")]
    if not masters or None in masters:
        sys.exit(f"FAIL: {table} has no cell column or no rows")
    added = config.get("power", {}).get("macro_mw", {})
    added_mw = 0.0
    for master, each_mw in added.items():
        try:
            each_mw = number(each_mw)
        except ValueError:
            sys.exit(f"FAIL: power.macro_mw.{master} is {each_mw!r}, not a power in mW")
        copies = masters.count(master)
        if not copies:
            sys.exit(f"FAIL: power.macro_mw names {master}, which is not in {table}")
        added_mw += copies * each_mw
        print(f"added power.macro_mw {each_mw:.3f} mW to each of {copies} {master}, {copies * each_mw:.3f} mW")
    if not added:
        print("added no power.macro_mw")

    # LIBERTY POWER AT THE WORKLOAD
    liberty_mw = read["power_mw"] - added_mw
    parts_mw = sum(read[f"{part}_power_mw"] for part in ("internal", "switching", "leakage"))
    print(f"FIGURE liberty_power_mw {liberty_mw:.3f}")

    # The internal, switching and leakage figures hold no added macro power.
    # They must agree with the difference, or the configuration is not the
    # one that the run used.
    if abs(liberty_mw - parts_mw) > 0.01:
        print(f"FAIL: power_mw less the added macro power is {liberty_mw:.3f} mW, but internal, switching and leakage "
              f"add up to {parts_mw:.3f} mW, so {sys.argv[2]} does not match the run")
        failures += 1
    if liberty_mw > limit_mw:
        print(f"FAIL: workload power from Liberty alone is {liberty_mw:.3f} mW, over {limit_mw:g} mW")
        failures += 1
    if failures:
        sys.exit(1)
    print(f"pass: workload power from Liberty alone {liberty_mw:.3f} mW (at most {limit_mw:g} mW), "
          f"IR basis power_mw {read['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
