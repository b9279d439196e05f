#!/usr/bin/env python3
# SRAM clock gates of a layout

import argparse
import re
import sys

import layout

BUFFER = re.compile(r"^(BUF|HB)")
GATE = re.compile(r"^ICG")


def main():
    parser = argparse.ArgumentParser(description="Check that each SRAM is clocked through its wrapper's gate")
    parser.add_argument("design", help="a placed or routed DEF")
    parser.add_argument("--clock", default="clk", help="the clock port that the SRAMs run on")
    args = parser.parse_args()

    try:
        settings = layout.read_settings()
        lef = layout.Lef(layout.lef_paths(settings))
        design = layout.Def(args.design)
    except layout.LayoutError as error:
        print(f"sram_clock_gates: FAIL, {error}")
        sys.exit(1)
    macros = set(layout.tcl_list(settings["macro_masters"]))
    drivers, _ = design.loads_and_drivers(lef)
    pins = design.instance_nets()

    # Walk from each SRAM's clock pin back to the port, through buffers and clock gates
    srams = sorted(name for name, component in design.components.items() if component["master"] in macros)
    expected = int(settings["bank_count"]) + 1
    print(f"sram_clock_gates: {len(srams)} SRAMs in {args.design}, {expected} expected at level {settings['level']}")
    failures = 0
    count_problem = len(srams) != expected
    if count_problem:
        print(f"sram_clock_gates: the layout holds {len(srams)} SRAMs, not {expected}")
    for sram in srams:
        name = layout.unescape(sram)
        wrapper = name.rsplit(".", 1)[0]
        net = pins.get(sram, {}).get("clk")
        gates = []
        buffers = 0
        reached = None
        problem = None
        while net is not None and problem is None:
            driving = drivers.get(net, [])
            if len(driving) != 1:
                problem = f"net {layout.unescape(net)} has {len(driving)} drivers"
                break
            instance, pin = driving[0]
            if instance == "PIN":
                reached = pin
                break
            master = design.components[instance]["master"]
            if GATE.match(master):
                gates.append(layout.unescape(instance))
                net = pins[instance].get("CLK")
            elif BUFFER.match(master):
                buffers += 1
                net = pins[instance].get("A")
            else:
                problem = f"{layout.unescape(instance)} ({master}) drives its clock"
        if net is None and problem is None:
            problem = "its clock path ends on an unconnected pin"
        if problem is None and reached != args.clock:
            problem = f"its clock comes from port {reached}"
        own = [gate for gate in gates if gate.startswith(wrapper + ".")]
        if problem is None and (len(gates) != 1 or len(own) != 1):
            problem = f"its clock passes {len(gates)} gates ({', '.join(gates) or 'none'}), not its own one"
        if problem is None:
            print(f"sram_clock_gates: {name} clocked through {own[0]} and {buffers} buffers from {reached}")
        else:
            failures += 1
            print(f"sram_clock_gates: {name}: {problem}")

    if count_problem:
        print(f"sram_clock_gates: FAIL, {len(srams)} SRAMs where level {settings['level']} has {expected}, "
              f"{failures} of them not clocked through their own gate")
        sys.exit(1)
    if not srams or failures:
        print(f"sram_clock_gates: FAIL, {failures} of {len(srams)} SRAMs not clocked through their own gate")
        sys.exit(1)
    print(f"sram_clock_gates: PASS, each of the {len(srams)} SRAMs is clocked through its own gate")


if __name__ == "__main__":
    main()
