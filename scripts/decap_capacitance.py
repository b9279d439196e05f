#!/usr/bin/env python3
# Decap cell capacitance from the kit netlists

import argparse
import concurrent.futures
import glob
import gzip
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

PDK = "/opt/pdk/asap7"
PLATFORM = "/opt/orfs/flow/platforms/asap7"
CORNERS = ("TT", "SS", "FF")
SIZES = ("x1", "x2", "x4", "x6", "x10")
STEP_V = 0.01
TIMEOUT_S = 300
SHORTEST_OHM = 0.1


class Failure(Exception):
    pass


def corner_conditions(corner):
    pattern = f"{PLATFORM}/lib/NLDM/asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib.gz"
    paths = sorted(glob.glob(pattern))
    if not paths:
        raise Failure(f"no Liberty file matches {pattern}")
    with gzip.open(paths[0], "rt") as handle:
        head = handle.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", head)
    if not voltage or not temperature:
        raise Failure(f"{paths[0]}: no nom_voltage or nom_temperature")
    return float(voltage.group(1)), float(temperature.group(1)), paths[0]


def liberty_pin_capacitance(path, cell, pin):
    with gzip.open(path, "rt") as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise Failure(f"{path}: no cell {cell}")
    block = text[start:text.find("cell (", start + 1)]
    match = re.search(r"pin \(" + pin + r"\)\s*\{(.*?)\}", block, re.S)
    if not match:
        raise Failure(f"{path}: {cell} has no pin {pin}")
    capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.]+)", match.group(1))
    low = re.search(r"rise_capacitance_range\s*\(\s*([0-9.]+)", match.group(1))
    if not capacitance:
        raise Failure(f"{path}: {cell}/{pin} has no capacitance")
    return float(capacitance.group(1)), float(low.group(1)) if low else None


def cell_widths(flavour):
    paths = glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_{flavour}_1x_*.lef")
    if not paths:
        raise Failure(f"no LEF for flavour {flavour}")
    with open(paths[0]) as handle:
        text = handle.read()
    site = re.search(r"^SITE asap7sc7p5t.*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.M | re.S)
    widths = {}
    for match in re.finditer(r"^MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.M | re.S):
        widths[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return float(site.group(1)), widths


def load_netlist(flavour):
    path = f"{PDK}/netlist/asap7sc7p5t_28_{flavour}.sp"
    if not os.path.exists(path):
        raise Failure(f"missing netlist {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def extract_cell(lines, cell):
    wanted = re.compile(r"^\.subckt (" + re.escape(cell) + r"|PM_" + re.escape(cell) + r"%\S*)\s", re.I)
    kept = []
    levels = {}
    devices = []
    inside = False
    found = False
    for line in lines:
        if not inside and wanted.match(line):
            inside = True
            found |= line.split()[1] == cell
        if not inside:
            continue

        # drop the extractor's coordinates, which ngspice cannot read
        line = re.sub(r"\$[A-Za-z0-9_]+=\S*", "", line).rstrip()
        if line.strip() == "+":
            continue

        # raise the 0.03 ohm diffusion resistors to 0.1 ohm, since the DC solution of
        # several decap cells does not converge with them, and the channel is kilohms
        resistor = re.match(r"^(r\S+\s+\S+\s+\S+\s+)([0-9.eE+-]+)(.*)$", line, re.I)
        if resistor and float(resistor.group(2)) < SHORTEST_OHM:
            line = f"{resistor.group(1)}{SHORTEST_OHM}{resistor.group(3)}"

        # BSIM-CMG is an OSDI device, so instance names take N, and fins set the width
        if line[:1] in ("M", "m"):
            line = "N" + line
            line = re.sub(r"\s[Ww]=\S+", "", line)
            device, drain, gate, source, _, model = line.split()[:6]
            devices.append(device.lower())
            on = model.lower().startswith("n")
            levels[gate.lower()] = on
            for node in (drain, source):
                levels[node.lower()] = not on
        kept.append(line)
        if line.lower().startswith(".ends"):
            inside = False
    if not found:
        raise Failure(f"cell {cell} not found in the kit netlist")
    for supply in ("vdd", "vss"):
        levels.pop(supply, None)
    return "\n".join(kept) + "\n", levels, devices


def run_deck(build, name, deck, wanted):
    deck_path = os.path.join(build, name + ".sp")
    log_path = os.path.join(build, name + ".log")
    with open(deck_path, "w") as handle:
        handle.write(deck)
    try:
        result = subprocess.run(["ngspice", "-b", deck_path], cwd=build, timeout=TIMEOUT_S,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except subprocess.TimeoutExpired:
        raise Failure(f"{deck_path}: ngspice did not finish in {TIMEOUT_S} s")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    values = {}
    for match in re.finditer(r"^(\w+)\s*=\s*([-+]?[0-9.]+(?:e[-+]?\d+)?)", result.stdout, re.M | re.I):
        values[match.group(1).lower()] = float(match.group(2))
    missing = [key for key in wanted if key not in values]
    if missing:
        raise Failure(f"{log_path}: no {', '.join(missing)} in the ngspice output (exit {result.returncode})")
    return values


def decap_deck(cell, netlist, levels, devices, corner, voltage, temperature):
    # start the cross-coupled pair in its on state
    nodeset = " ".join(f"v(xcell.{node})={voltage if high else 0}" for node, high in sorted(levels.items()))

    # The supply current at the operating point comes out in steps of about 0.2 pA, so sum the
    # gate tunnelling currents instead. Junction and GIDL currents are zero, because drain,
    # source and body of every device sit at one potential.
    gate_current = " + ".join(f"abs(@n.xcell.{device}[igtot])" for device in devices)
    return f"""* {cell} supply capacitance at {corner}
.include {PDK}/models/ngspice/7nm_{corner}.pm
{netlist}
.temp {temperature:g}
.nodeset {nodeset}
vdd vdd 0 dc {voltage} ac 1 pwl(0 {voltage} 100p {voltage} 110p {voltage + STEP_V})
xcell 0 vdd {cell}
.control
op
let leakage = {gate_current}
let supply_current = -i(vdd)
print leakage supply_current
ac dec 1 1e6 1e9
let cap = -imag(i(vdd)) / (2 * pi * frequency)
let cap_quasi = cap[0]
let cap_clock = cap[3]
print cap_quasi cap_clock
tran 0.5p 500p 0 1p
meas tran charge integ i(vdd) from=50p to=500p
.endc
.end
"""


def inverter_deck(cell, netlist, corner, voltage, temperature):
    return f"""* {cell} input capacitance at {corner}
.include {PDK}/models/ngspice/7nm_{corner}.pm
{netlist}
.temp {temperature:g}
vdd vdd 0 dc {voltage}
va a 0 dc 0 ac 1 pwl(0 0 100p 0 120p {voltage} 600p {voltage} 620p 0)
xcell 0 vdd a y {cell}
.control
tran 0.1p 1.2n
meas tran charge_rise integ i(va) from=50p to=550p
meas tran charge_fall integ i(va) from=550p to=1.15n
ac dec 1 1e6 1e9
let cap = -imag(i(va)) / (2 * pi * frequency)
let cap_input_low = cap[3]
print cap_input_low
alter va dc = {voltage}
ac dec 1 1e6 1e9
let cap = -imag(i(va)) / (2 * pi * frequency)
let cap_input_high = cap[3]
print cap_input_high
.endc
.end
"""


def measure_decap(build, flavour, size, corner, netlist, levels, devices, conditions):
    cell = f"DECAP{size}_ASAP7_75t_{flavour}"
    voltage, temperature, _ = conditions[corner]
    deck = decap_deck(cell, netlist, levels, devices, corner, voltage, temperature)
    values = run_deck(build, f"{cell}_{corner}", deck,
                      ("leakage", "supply_current", "cap_quasi", "cap_clock", "charge"))
    window = 450e-12
    step_charge = -values["charge"] - values["leakage"] * window
    return {
        "cap_ff": values["cap_clock"] * 1e15,
        "cap_quasi_ff": values["cap_quasi"] * 1e15,
        "cap_step_ff": step_charge / STEP_V * 1e15,
        "leakage_na": values["leakage"] * 1e9,
        "supply_na": values["supply_current"] * 1e9,
    }


def switched_charge(signoff, voltage):
    for name in ("report.json", "power/instances.tsv"):
        if not os.path.exists(os.path.join(signoff, name)):
            raise Failure(f"missing {os.path.join(signoff, name)}")
    with open(os.path.join(signoff, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    for key in ("power_mw", "leakage_power_mw", "macro_power_mw", "period_clk_ns"):
        if key not in figures:
            raise Failure(f"{signoff}/report.json: no figure {key}")

    # macros are the cells of the power run's own macro views
    macros = set()
    for path in glob.glob(os.path.join(signoff, "power", "macro*.lib")):
        with open(path) as handle:
            macros.update(re.findall(r"^\s*cell\s*\(\s*(\S+?)\s*\)", handle.read(), re.M))
    if not macros:
        raise Failure(f"{signoff}/power: no macro Liberty views")

    cells = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "macro": 0.0}
    table = os.path.join(signoff, "power", "instances.tsv")
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{table}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{table}:{number}: unparsed line")
            if fields[1] in macros:
                cells["macro"] += float(fields[5]) * 1e3
                continue
            for key, value in zip(("internal", "switching", "leakage", "total"), fields[2:]):
                cells[key] += float(value) * 1e3

    # check the table against the report before using it
    expected = figures["power_mw"] - figures["macro_power_mw"]
    if abs(cells["total"] - expected) > 0.01 * expected:
        raise Failure(f"standard cell power {cells['total']:.3f} mW in instances.tsv, "
                      f"{expected:.3f} mW in report.json")

    frequency = 1e3 / figures["period_clk_ns"] * 1e6
    block = figures["power_mw"] - figures["leakage_power_mw"]
    logic = cells["internal"] + cells["switching"]
    rows = []
    for name, power in (("block", block), ("standard cells", logic)):
        charge = power * 1e-3 / (voltage * frequency)
        capacitance = power * 1e-3 / (voltage ** 2 * frequency)
        rows.append((name, power, charge * 1e12, capacitance * 1e12))
    return figures, cells, frequency, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"])
    parser.add_argument("--sizes", nargs="+", default=list(SIZES))
    parser.add_argument("--build", default="build/decap")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "runs", "decap-capacitance.txt"))
    parser.add_argument("--signoff", help="sign-off run folder for the switched charge")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        if not shutil.which("ngspice"):
            raise Failure("ngspice is not on PATH")
        osdi = f"{PDK}/models/osdi/bsimcmg.osdi"
        if not os.path.exists(osdi):
            raise Failure(f"missing {osdi}")
        args.build = os.path.abspath(args.build)
        os.makedirs(args.build, exist_ok=True)

        # load BSIM-CMG before any deck is read, and keep each ngspice on one thread
        with open(os.path.join(args.build, ".spiceinit"), "w") as handle:
            handle.write(f"osdi {osdi}\nset num_threads=1\n")

        conditions = {corner: corner_conditions(corner) for corner in CORNERS}
        for corner, (voltage, temperature, path) in conditions.items():
            print(f"{corner}: {voltage} V, {temperature:g} C from {os.path.basename(path)}", flush=True)

        # extract every cell first, so a bad name stops the run early
        jobs = []
        footprints = {}
        for flavour in args.flavours:
            lines = load_netlist(flavour)
            site, widths = cell_widths(flavour)
            for size in args.sizes:
                cell = f"DECAP{size}_ASAP7_75t_{flavour}"
                netlist, levels, devices = extract_cell(lines, cell)
                if cell not in widths:
                    raise Failure(f"cell {cell} not found in the kit LEF")
                width, height = widths[cell]
                footprints[(flavour, size)] = (round(width / site), width, width * height)
                for corner in CORNERS:
                    jobs.append((flavour, size, corner, netlist, levels, devices))

        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
            futures = {pool.submit(measure_decap, args.build, flavour, size, corner, netlist, levels, devices,
                                   conditions):
                       (flavour, size, corner) for flavour, size, corner, netlist, levels, devices in jobs}
            for future in concurrent.futures.as_completed(futures):
                flavour, size, corner = futures[future]
                results[(flavour, size, corner)] = future.result()
                result = results[(flavour, size, corner)]
                print(f"DECAP{size}_ASAP7_75t_{flavour} {corner}: {result['cap_ff']:.3f} fF, "
                      f"{result['leakage_na'] * 1e3:.3f} pA gate, {result['supply_na'] * 1e3:.3f} pA supply",
                      flush=True)

        # inverter input against its Liberty pin capacitance
        voltage, temperature, liberty = conditions["TT"]
        inverter = "INVx1_ASAP7_75t_R"
        values = run_deck(args.build, f"{inverter}_TT",
                          inverter_deck(inverter, extract_cell(load_netlist("R"), inverter)[0],
                                        "TT", voltage, temperature),
                          ("cap_input_low", "cap_input_high", "charge_rise", "charge_fall"))
        liberty_cap, liberty_low = liberty_pin_capacitance(liberty, inverter, "A")
        small_signal = (values["cap_input_low"] + values["cap_input_high"]) / 2 * 1e15
        full_swing = (-values["charge_rise"] + values["charge_fall"]) / 2 / voltage * 1e15
        print(f"{inverter}/A: {small_signal:.3f} fF small-signal, {full_swing:.3f} fF full swing, "
              f"{liberty_cap:.3f} fF in Liberty", flush=True)
        if abs(small_signal / liberty_cap - 1) > 0.30 or abs(full_swing / liberty_cap - 1) > 0.10:
            raise Failure(f"{inverter}/A disagrees with Liberty, so the method is not trusted")

        charge = None
        if args.signoff:
            charge = switched_charge(args.signoff, voltage)
    except Failure as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    command = "python3 scripts/decap_capacitance.py " + " ".join(shlex.quote(arg) for arg in sys.argv[1:])
    out = []
    out.append("# Generated by scripts/decap_capacitance.py, do not edit")
    out.append(f"# Command: {command.strip()}")
    out.append(f"# Models: {PDK}/models/ngspice/7nm_{{TT,SS,FF}}.pm with BSIM-CMG from {PDK}/models/osdi/bsimcmg.osdi")
    out.append(f"# Netlists: {PDK}/netlist/asap7sc7p5t_28_{{{','.join(args.flavours)}}}.sp, widths from the kit LEF")
    out.append("")
    out.append("Corners from the INVBUF RVT Liberty headers (nom_voltage, nom_temperature):")
    for corner in CORNERS:
        voltage_c, temperature_c, path = conditions[corner]
        out.append(f"  {corner}  {voltage_c:.2f} V  {temperature_c:g} C  {os.path.basename(path)}")
    out.append("")
    out.append("Capacitance is the small-signal capacitance between VDD and VSS at 1 GHz, with VDD at the")
    out.append("corner voltage and the cell in its on state: C = -Im(I(VDD)) / (2 pi f) for an AC source on VDD.")
    out.append(f"The step column is the charge drawn by a {STEP_V * 1e3:g} mV step on VDD over 450 ps, less leakage, "
               f"divided by {STEP_V * 1e3:g} mV.")
    out.append("Leakage is the sum of the gate tunnelling currents (IGTOT) of the cell's devices at the same")
    out.append("operating point. Resistors below 0.1 ohm in the extracted netlist are raised to 0.1 ohm.")
    out.append("")
    header = (f"{'cell':<22} {'sites':>5} {'width um':>8} {'area um2':>8} "
              f"{'C TT fF':>8} {'C SS fF':>8} {'C FF fF':>8} {'C step TT':>9} {'fF/um2 TT':>9} "
              f"{'leak TT nA':>10} {'leak SS nA':>10} {'leak FF nA':>10}")
    out.append(header)
    out.append("-" * len(header))
    spread = 0.0
    step_spread = 0.0
    supply_error = 0.0
    for flavour in args.flavours:
        for size in args.sizes:
            sites, width, area = footprints[(flavour, size)]
            row = {corner: results[(flavour, size, corner)] for corner in CORNERS}
            for corner in CORNERS:
                spread = max(spread, abs(row[corner]["cap_ff"] / row[corner]["cap_quasi_ff"] - 1))
                step_spread = max(step_spread, abs(row[corner]["cap_step_ff"] / row[corner]["cap_ff"] - 1))
                supply_error = max(supply_error, abs(row[corner]["supply_na"] - row[corner]["leakage_na"]))
            out.append(f"{'DECAP' + size + '_ASAP7_75t_' + flavour:<22} {sites:>5d} {width:>8.3f} {area:>8.5f} "
                       f"{row['TT']['cap_ff']:>8.3f} {row['SS']['cap_ff']:>8.3f} {row['FF']['cap_ff']:>8.3f} "
                       f"{row['TT']['cap_step_ff']:>9.3f} {row['TT']['cap_ff'] / area:>9.2f} "
                       f"{row['TT']['leakage_na']:>10.5f} {row['SS']['leakage_na']:>10.5f} "
                       f"{row['FF']['leakage_na']:>10.5f}")
    out.append("")
    out.append(f"For every cell and corner, the capacitance at 1 MHz is within {spread * 100:.2f} % of the 1 GHz value,")
    out.append(f"the step gives within {step_spread * 100:.2f} % of it, and the DC supply current is within "
               f"{supply_error * 1e3:.2f} pA of the leakage.")
    out.append("")
    out.append(f"Check at TT, {inverter} input A:")
    out.append(f"  small-signal, input at VSS and at VDD   {values['cap_input_low'] * 1e15:.3f} fF, "
               f"{values['cap_input_high'] * 1e15:.3f} fF")
    out.append(f"  charge of a full 20 ps input swing / VDD {full_swing:.3f} fF")
    out.append(f"  Liberty capacitance                       {liberty_cap:.3f} fF "
               f"(rise_capacitance_range from {liberty_low:.3f} fF), {os.path.basename(liberty)}")
    out.append(f"  small-signal against Liberty            {(small_signal / liberty_cap - 1) * 100:+.1f} %")
    out.append(f"  full swing against Liberty              {(full_swing / liberty_cap - 1) * 100:+.1f} %")

    if charge:
        figures, cells, frequency, rows = charge
        out.append("")
        out.append(f"Switched charge per clk cycle at TT, {voltage:.2f} V and {frequency / 1e9:g} GHz, an estimate:")
        out.append(f"  report.json figures: power_mw {figures['power_mw']:.3f}, internal_power_mw "
                   f"{figures['internal_power_mw']:.3f}, switching_power_mw {figures['switching_power_mw']:.3f}, "
                   f"leakage_power_mw {figures['leakage_power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}")
        out.append(f"  standard cells in power/instances.tsv: internal {cells['internal']:.3f} mW, switching "
                   f"{cells['switching']:.3f} mW, leakage {cells['leakage']:.3f} mW")
        out.append(f"  SRAM macros: {cells['macro']:.3f} mW from their Liberty views in power/instances.tsv, "
                   f"{figures['macro_power_mw'] - cells['macro']:.3f} mW added as stated power (power.macro_mw)")
        out.append(f"  {'part':<16} {'P dyn mW':>9} {'Q pC':>8} {'C pF':>8}")
        for name, power, charge_pc, capacitance_pf in rows:
            out.append(f"  {name:<16} {power:>9.3f} {charge_pc:>8.2f} {capacitance_pf:>8.2f}")
        out.append("  Q = P / (VDD f) and C = P / (VDD^2 f). The block figure is power_mw less leakage_power_mw,")
        out.append("  the standard cell figure is internal plus switching power of every non-macro instance.")

    text = "\n".join(out) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")

    # capacitance per area at TT
    for flavour in args.flavours:
        for size in args.sizes:
            sites, width, area = footprints[(flavour, size)]
            cap = results[(flavour, size, "TT")]["cap_ff"]
            print(f"DECAP{size}_ASAP7_75t_{flavour}: {cap / area:.2f} fF/um2 at TT")
    print(f"wrote {os.path.relpath(args.out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
