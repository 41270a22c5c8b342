import csv
import json
import re
import sys
import tomllib
from pathlib import Path

MASTER = "fakeram_256x64"
# Power that each macro must count for IR analysis, from the specification.
# An instance counts its own Liberty power at the workload plus
# power.macro_mw of its master, where the configuration sets one.
STATED_MW = {"trace": 2.5, "rule": 1.5}
EXPECTED = {"trace": 16, "rule": 4}


class Unread(Exception):
    pass


def workload_window(run, power):
    """The run and the window of it that gave the activity, as sign-off reports them."""
    path = run / "report.json"
    if not path.is_file():
        raise Unread(f"no {path}")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["power"]
        length = float(report["figures"]["workload_ns"])
    except (ValueError, KeyError, TypeError) as error:
        raise Unread(f"{path} has no power check with a workload_ns figure ({error!r})")

    total = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    named = re.search(r" on the run (.+), mode (\S+), corner (\S+)$", total)
    if not named:
        raise Unread(f"the power check in {path} does not name its workload run: {total!r}")

    # Sign-off notes the window only when the configuration sets one, and a
    # name given for either end is the bench figure that it was read from.
    asked = {key: power[key] for key in ("from_ns", "to_ns") if key in power}
    counted = [re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", note)
               for note in check.get("notes", [])]
    counted = [match for match in counted if match]
    if asked and not counted:
        raise Unread(f"the configuration sets {asked} but the power check in {path} notes no window")
    if counted and not asked:
        raise Unread(f"the power check in {path} notes a window ({counted[0][0]}) but the configuration sets none")
    if counted:
        try:
            start, end, whole = (float(counted[0][index]) for index in (1, 2, 3))
        except ValueError:
            raise Unread(f"unparsed window in {path}: {counted[0][0]}")
        # The note has six significant digits.
        if abs((end - start) - length) > 1e-4 * max(end, 1.0):
            raise Unread(f"the window {start:g} to {end:g} ns does not match workload_ns {length:g} in {path}")
        given = ", ".join(f"{key} = {value!r}" for key, value in asked.items())
        text = f"{start:g} to {end:g} ns of the run's {whole:g} ns ({given})"
    else:
        text = f"the whole run, 0 to {length:g} ns"
    return f"run {named[1]}, mode {named[2]}, corner {named[3]}, {text}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_macro_power.py SIGNOFF_OUT CONFIG")
    run = Path(sys.argv[1])
    config = tomllib.loads(Path(sys.argv[2]).read_text())
    power = config.get("power", {})
    added_mw = power.get("macro_mw", {}).get(MASTER, 0.0)
    if isinstance(added_mw, bool) or not isinstance(added_mw, (int, float)) or added_mw < 0:
        sys.exit(f"FAIL: power.macro_mw.{MASTER} is {added_mw!r}, not a power in mW")

    table = run / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"FAIL: no {table}")
    with table.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL: {table} has no rows")

    # COLUMNS
    columns = rows[0].keys()
    name_column = next((c for c in columns if c.lower() in ("instance", "name", "inst")), None)
    master_column = next((c for c in columns if c.lower() in ("master", "cell", "ref", "lib_cell")), None)
    total_column = next((c for c in columns if c.lower().startswith("total")), None)
    if not name_column or not total_column:
        sys.exit(f"FAIL: cannot find the instance and total power columns in {table}: {list(columns)}")
    unit = 1.0
    if total_column.lower().endswith("_w") or "(w)" in total_column.lower():
        unit = 1e3
    elif total_column.lower().endswith("_uw") or "(uw)" in total_column.lower():
        unit = 1e-3

    # MACROS
    failures = 0
    found = {"trace": [], "rule": []}
    listed = {"trace": 0, "rule": 0}
    for row in rows:
        name = row[name_column]
        if master_column and row[master_column] != MASTER:
            continue
        if re.search(r"bank\d_slice\d", name):
            kind = "trace"
        elif re.search(r"rule_lane\d", name):
            kind = "rule"
        else:
            continue
        if not name.endswith("u_ram"):
            continue
        listed[kind] += 1
        try:
            own_mw = float(row[total_column]) * unit
        except (TypeError, ValueError):
            print(f"FAIL: unparsed power '{row[total_column]}' for {name}")
            failures += 1
            continue
        counted = own_mw + added_mw
        found[kind].append((own_mw, name))
        verdict = "ok" if counted >= STATED_MW[kind] else "SHORT"
        print(f"macro {name:44s} {kind:5s} Liberty {own_mw:6.3f} mW + {added_mw:.3f} = {counted:6.3f} mW (at least {STATED_MW[kind]}) {verdict}")
        if verdict != "ok":
            failures += 1
    for kind, count in EXPECTED.items():
        if listed[kind] != count:
            print(f"FAIL: found {listed[kind]} {kind} macros in {table}, expected {count}")
            failures += 1

    # IR BASIS
    try:
        window = workload_window(run, power)
    except Unread as error:
        print(f"FAIL: workload window: {error}")
        failures += 1
        window = "window unknown"
    if found["trace"]:
        least_mw, least = min(found["trace"])
        needed = max(0.0, STATED_MW["trace"] - least_mw)
        print(f"macro least active trace macro {least}: Liberty {least_mw:.3f} mW, counted {least_mw + added_mw:.3f} mW")
        print(f"macro workload {window}")
        if added_mw > needed:
            print(f"macro power.macro_mw {added_mw:.3f} mW is {added_mw - needed:.3f} mW more than that macro needs ({needed:.3f} mW)")
        elif added_mw < needed:
            print(f"macro power.macro_mw {added_mw:.3f} mW is {needed - added_mw:.3f} mW less than that macro needs ({needed:.3f} mW)")
        else:
            print(f"macro power.macro_mw {added_mw:.3f} mW is what that macro needs")
    if found["rule"]:
        counted = [own_mw + added_mw for own_mw, _ in found["rule"]]
        over = sum(counted) - STATED_MW["rule"] * len(counted)
        basis = "IR figure is pessimistic for the rule macros" if min(counted) > STATED_MW["rule"] else "rule macros"
        print(f"macro {basis}: they count {min(counted):.3f} to {max(counted):.3f} mW "
              f"against the stated {STATED_MW['rule']} mW, {min(counted) - STATED_MW['rule']:.3f} to "
              f"{max(counted) - STATED_MW['rule']:.3f} mW over each and {over:.3f} mW over in all {len(counted)}")
    every = [own_mw + added_mw for kind in found for own_mw, _ in found[kind]]
    stated = sum(STATED_MW[kind] * len(found[kind]) for kind in found)
    print(f"macro the {len(every)} macros count {sum(every):.3f} mW in IR against {stated:.1f} mW stated")

    if failures:
        print(f"FAIL: {failures} macro power checks failed")
        sys.exit(1)
    print("pass: every macro counts at least its stated power")


if __name__ == "__main__":
    main()
