#!/usr/bin/env python3
"""Power by unit

Reads the power folder of a sign-off run (its per-instance table and the activity it was computed
with) and the run's report, and prints the power breakdown, a table of power by unit and the busy
cycles of the SRAMs and the lanes on the workload, as reStructuredText.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")

# Cells that the flow adds outside the RTL's hierarchy, by the prefix of their names
FLOW_CELLS = [
    (re.compile(r"^clkbuf_sram_"), "SRAM clock buffers"),
    (re.compile(r"^(clkbuf|clkload|clkinv)"), "clock tree"),
    (re.compile(r"^load"), "clock tree dummy loads"),
    (re.compile(r"^hold"), "hold buffers"),
    (re.compile(r"^(rebuffer|split|wire|max_cap|max_length|fanout|remap|gate_clone)"), "repair buffers"),
    (re.compile(r"^(input|output)\d"), "port buffers"),
    (re.compile(r"^scan_"), "scan trees"),
    (re.compile(r"^spare_"), "spare cells"),
    (re.compile(r"^(FILLER|DECAP|decap|TAP)"), "fill, decap and taps"),
]

BREAKDOWN = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
             "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns", "workload_energy_nj"]


def fail(message):
    print(f"power_units: FAIL, {message}")
    sys.exit(1)


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        for pattern, label in FLOW_CELLS:
            if pattern.match(name):
                return label
        return "other top-level cells"
    if re.match(r"^u_(bank\d|source_ram)$", parts[0]):
        return "SRAM wrappers" if parts[1] != "u_ram" else "SRAM macros"
    if parts[0] == "u_datapath" and len(parts) > 2:
        first = re.sub(r"\[\d+\]$", "", parts[1])
        if first in ("lane_block", "pair"):
            return f"u_datapath.{first}.{parts[2]}"
        return f"u_datapath.{first}"
    if parts[0] == "u_datapath":
        return "u_datapath (own cells)"
    return parts[0]


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser(description="Power by unit from a sign-off run")
    parser.add_argument("run", type=Path, help="the sign-off run's folder (with report.json, power/, activity/)")
    parser.add_argument("--period-ns", type=float, default=0.909)
    parser.add_argument("--name", default="", help="name of the run, for the title")
    args = parser.parse_args()

    report_path = args.run / "report.json"
    table_path = args.run / "power" / "instances.tsv"
    activity_path = args.run / "activity" / "activity.tcl"
    for path in (report_path, table_path, activity_path):
        if not path.is_file():
            fail(f"no {path}")
    figures = json.load(open(report_path)).get("figures", {})
    missing = [key for key in BREAKDOWN if key not in figures]
    if missing:
        fail(f"the report gives no {', '.join(missing)}")

    # Add up the instances by unit
    power = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    banks = set()
    with open(table_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected columns in {table_path}: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"line {number} of {table_path} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            bank = re.match(r"^u_bank(\d+)\.u_ram$", name)
            if bank:
                banks.add(int(bank.group(1)))
            entry = power[unit_of(name)]
            if SEQUENTIAL.match(cell):
                entry[1] += 1
            else:
                entry[0] += 1
            entry[2] += internal
            entry[3] += switching
            entry[4] += leakage
            entry[5] += total

    # Busy cycles of the SRAMs and the lanes
    activity = read_activity(activity_path)
    cycles = figures["workload_ns"] / args.period_ns
    busy = []
    if not banks:
        fail(f"no plane bank macro u_bankN.u_ram in {table_path}")
    for bank in sorted(banks):
        busy.append((f"plane bank {bank} (ce_in)", f"u_bank{bank}.u_ram.ce_in"))
    busy.append(("source buffer (ce_in)", "u_source_ram.u_ram.ce_in"))
    issue = [name for name in activity if re.match(r"^u_issue\.issue_valid\$\w+\.QN$", name)]
    if len(issue) != 1:
        fail(f"found {len(issue)} issue_valid registers in the activity")
    busy.append(("lanes (issue_valid)", issue[0]))

    title = f"Power of {args.name}" if args.name else "Power"
    print(title)
    print("=" * len(title))
    print()
    print(f"Workload {figures['workload_ns']:.1f} ns ({cycles:.0f} cycles at {args.period_ns} ns), "
          f"{figures['workload_energy_nj']:.1f} nJ.")
    print()
    print("=========================  ========")
    print("Figure                     mW")
    print("=========================  ========")
    for key in BREAKDOWN[:8]:
        print(f"{key[:-3]:<25}  {figures[key]:8.2f}")
    print("=========================  ========")
    print()

    total = sum(entry[5] for entry in power.values()) * 1e3
    print(f"Instances add up to {total:.2f} mW; the rest of power_mw is the SRAMs' fixed budget. Seq. counts flops, "
          "latches and clock gates.")
    print()
    print("===============================================  ======  ======  ========  =========  =========  ========")
    print("Unit                                             Cells   Seq.    Internal  Switching  Leakage    Total")
    print("                                                                 mW        mW         mW         mW")
    print("===============================================  ======  ======  ========  =========  =========  ========")
    for unit, entry in sorted(power.items(), key=lambda item: -item[1][5]):
        if entry[5] == 0.0:
            continue
        print(f"{unit:<47}  {entry[0]:6d}  {entry[1]:6d}  {entry[2] * 1e3:8.3f}  {entry[3] * 1e3:9.3f}  "
              f"{entry[4] * 1e3:9.4f}  {entry[5] * 1e3:8.3f}")
    print("===============================================  ======  ======  ========  =========  =========  ========")
    print()
    print("===============================  ============  ======")
    print("Busy on the workload             Cycles        Share")
    print("===============================  ============  ======")
    for label, pin in busy:
        if pin not in activity:
            fail(f"no activity for {pin}")
        share = activity[pin][1]
        if pin.endswith(".QN"):
            share = 1.0 - share
        print(f"{label:<31}  {share * cycles:12.0f}  {100 * share:5.1f}%")
    print("===============================  ============  ======")
    print("power_units: PASS")


if __name__ == "__main__":
    main()
