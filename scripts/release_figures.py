#!/usr/bin/env python3
"""Print one level's release figures as a reStructuredText table.

Usage: release_figures.py SIGNOFF_OUT OWN_OUT LABEL

SIGNOFF_OUT is the folder of one sign-off run (its report.json), OWN_OUT the
folder of that level's own checks (scripts/own_checks.sh). Every figure is
read from those two folders, and the table names the source of each row. A
figure that cannot be found stops the script with exit status 1, so that a
table is never printed with a gap in it.
"""
import json
import os
import re
import sys


class Missing(Exception):
    pass


def need(value, what):
    if value is None:
        raise Missing(what)
    return value


def item(checks, group, name):
    for entry in checks.get(group, {}).get("items", []):
        if entry["name"] == name:
            return entry["text"]
    return None


def read(path):
    if not os.path.exists(path):
        raise Missing(path)
    with open(path) as handle:
        return handle.read()


def ps(value_ns):
    return "%+.1f" % (1000.0 * value_ns)


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[2])
        return 1
    signoff_out, own_out, label = sys.argv[1:]
    try:
        rows = figures(signoff_out, own_out)
    except Missing as missing:
        print("FAIL: figure source missing or unparsed: %s" % missing)
        return 1
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    print("     - %s" % label)
    print("     - Source")
    for name, value, source in rows:
        print("   * - %s" % name)
        print("     - %s" % value)
        print("     - %s" % source)
    return 0


def figures(signoff_out, own_out):
    report = json.loads(read(os.path.join(signoff_out, "report.json")))
    fig = report["figures"]
    checks = report["checks"]
    rows = []

    def f(key):
        return need(fig.get(key), "figure " + key)

    rows.append(("Verdict", need(report.get("verdict"), "verdict"), "sign-off"))
    for mode in ("func", "shift"):
        rows.append(("Setup, %s, SS / TT / FF (ps)" % mode,
                     " / ".join(ps(f("setup_slack_%s_%s_ns" % (mode, c))) for c in ("SS", "TT", "FF")),
                     "sign-off slack"))
    for mode in ("func", "shift"):
        rows.append(("Hold, %s, SS / TT / FF (ps)" % mode,
                     " / ".join(ps(f("hold_slack_%s_%s_ns" % (mode, c))) for c in ("SS", "TT", "FF")),
                     "sign-off slack"))

    # Register 0 read of the revision bits, own check on sign-off's parasitics.
    for corner, kind in (("slow", "setup"), ("fast", "hold")):
        text = read(os.path.join(own_out, "revision_read_%s.log" % corner))
        pattern = r"^FIGURE revision_read_bit(\d)_%s setup\s+([-\d.]+) ps hold\s+([-\d.]+) ps" % corner
        found = re.findall(pattern, text, re.M)
        if len(found) != 8:
            raise Missing("8 revision read figures in revision_read_%s.log (found %d)" % (corner, len(found)))
        values = [float(s if kind == "setup" else h) for _, s, h in found]
        rows.append(("Register 0 read of PTU_ID bits 7:0, %s at %s" % (kind, "SS" if corner == "slow" else "FF"),
                     "%+.1f to %+.1f ps" % (min(values), max(values)), "own check revision_read_%s" % corner))

    # Gate enables and macro clock pins, own check on sign-off's parasitics.
    for corner in ("slow", "fast"):
        text = read(os.path.join(own_out, "macro_clocks_%s.log" % corner))
        arrivals = re.findall(r"^\s*macro \S+\s+\S+\s+arrival late\s+([-\d.]+) early\s+([-\d.]+) ps\s+before\s+([-\d.]+) /\s+([-\d.]+)", text, re.M)
        gates = re.findall(r"^\s*gate\s+\S+\s+enable setup\s+([-\d.]+) ps hold\s+([-\d.]+) ps", text, re.M)
        if len(arrivals) != 20 or len(gates) != 20:
            raise Missing("20 macros and 20 gates in macro_clocks_%s.log (found %d and %d)" % (corner, len(arrivals), len(gates)))
        late = [float(a[0]) for a in arrivals]
        before = [float(a[2]) for a in arrivals]
        corner_name = "SS" if corner == "slow" else "FF"
        rows.append(("Macro clock pin arrival (late), %s" % corner_name,
                     "%.1f to %.1f ps (release 2.0 %.1f to %.1f ps)" % (min(late), max(late), min(before), max(before)),
                     "own check macro_clocks_%s" % corner))
        setups = [float(g[0]) for g in gates]
        holds = [float(g[1]) for g in gates]
        rows.append(("Gate enable setup / hold, %s, worst of 20" % corner_name,
                     "%+.1f / %+.1f ps" % (min(setups), min(holds)), "own check macro_clocks_%s" % corner))

    # Slew.
    text = need(item(checks, "electrical", "slew/func/SS"), "electrical slew/func/SS")
    m = re.search(r"worst (\S+) ([\d.]+) ns", text)
    if not m:
        raise Missing("worst slew in electrical slew/func/SS")
    rows.append(("Worst signal slew, SS", "%.1f ps (%s)" % (1000 * float(m.group(2)), m.group(1)), "sign-off electrical"))
    rows.append(("Clock pin slew, TT", "%.1f ps" % f("clock_slew_ps"), "sign-off clocks"))

    # Insertion and skew per clock, own check at SS.
    text = read(os.path.join(own_out, "clock_tree.log"))
    for clock in ("clk", "axi_clk"):
        m = re.search(r"^%s\s+sinks\s+(\d+)\s+insertion\s+([\d.]+) ps.*skew\s+([\d.]+) ps" % clock, text, re.M)
        if not m:
            raise Missing("%s line in clock_tree.log" % clock)
        rows.append(("``%s`` insertion / skew, SS (%s sinks)" % (clock, m.group(1)),
                     "%s / %s ps" % (m.group(2), m.group(3)), "own check clock_tree"))
    rows.append(("Sign-off skew / port skew", "%.1f / %.1f ps" % (1000 * f("clock_skew_ns"), 1000 * f("port_skew_ns")),
                 "sign-off clocks"))

    # IR.
    for rail in ("VDD", "VSS"):
        text = need(item(checks, "ir", "drop/%s" % rail), "ir drop/%s" % rail)
        m = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+)", text)
        if not m:
            raise Missing("ir drop/%s text" % rail)
        rows.append(("IR drop %s" % rail, "%.2f%% (%s mV at %s)" % (float(m.group(1)), m.group(2), m.group(3)), "sign-off ir"))

    # Power.
    rows.append(("Power, workload at TT (IR basis, ``power_mw``)", "%.2f mW" % f("power_mw"), "sign-off power"))
    text = read(os.path.join(own_out, "liberty_power.log"))
    m = re.search(r"^FIGURE liberty_power_mw ([\d.]+)", text, re.M)
    if not m:
        raise Missing("FIGURE liberty_power_mw in liberty_power.log")
    rows.append(("Power from Liberty alone", "%s mW (at most 40)" % m.group(1), "own check liberty_power"))
    rows.append(("Power breakdown: macros / clock / sequential / combinational; leakage",
                 "%.2f / %.2f / %.2f / %.2f mW; %.2f mW" % (f("macro_power_mw"), f("clock_power_mw"), f("sequential_power_mw"),
                                                           f("combinational_power_mw"), f("leakage_power_mw")),
                 "sign-off power"))
    text = read(os.path.join(own_out, "macro_power.log"))
    m = re.search(r"^macro least active trace macro (\S+): Liberty ([\d.]+) mW, counted ([\d.]+) mW", text, re.M)
    if not m:
        raise Missing("least active trace macro in macro_power.log")
    rows.append(("Least active trace macro", "%s, Liberty %s mW, counted %s mW" % (m.group(1), m.group(2), m.group(3)),
                 "own check macro_power"))

    # Cells.
    rows.append(("Cells: synthesized / logic / placed",
                 "{:,} / {:,} / {:,}".format(int(f("synth_cells")), int(f("logic_cells")), int(f("placed_cells"))),
                 "sign-off size and placement"))

    # Frozen levels: what the change did.
    frozen = checks.get("frozen", {})
    if frozen.get("status") not in (None, "n/a"):
        for entry in frozen.get("items", []):
            rows.append(("Frozen: %s" % entry["name"], entry["text"], "sign-off frozen"))
    return rows


if __name__ == "__main__":
    sys.exit(main())
