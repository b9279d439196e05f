#!/usr/bin/env python3
# Broken copies of the APB registers

import argparse
import pathlib
import sys

CORE_REGISTER = """\
    if (rst) begin
      stalled_held <= 1'b0;
    end else begin
      stalled_held <= res_valid && !res_ready;
    end
"""

STALLED_SYNC_RESET = """\
  umve_sync u_stalled_sync (
    .clk      (pclk),
    .rst      (1'b0),
"""

# Each copy: a description and the replacements that make it, each of which must match exactly once
BREAKS = {
    "valid_alone": (
        "the core register takes res_valid alone",
        [("stalled_held <= res_valid && !res_ready;", "stalled_held <= res_valid;")],
    ),
    "no_reset_gate": (
        "STATUS bit 2 reads the synchronized STALLED without the core reset term",
        [("stalled_seen && !core_reset_seen, idle_seen", "stalled_seen, idle_seen")],
    ),
    "kept_in_reset": (
        "the core register is not cleared in the core reset",
        [(CORE_REGISTER, "    stalled_held <= res_valid && !res_ready;\n")],
    ),
    "no_synchronizer": (
        "STATUS bit 2 reads the core register directly",
        [("{29'd0, stalled_seen && !core_reset_seen", "{29'd0, stalled_held && !core_reset_seen")],
    ),
    "valid_and_ready": (
        "the core register takes res_valid and res_ready",
        [("stalled_held <= res_valid && !res_ready;", "stalled_held <= res_valid && res_ready;")],
    ),
    "one_flop": (
        "STATUS bit 2 reads the first stage of the synchronizer",
        [("{29'd0, stalled_seen && !core_reset_seen", "{29'd0, u_stalled_sync.first_stage && !core_reset_seen")],
    ),
    "sync_in_apb_reset": (
        "the STALLED synchronizer is cleared in the APB reset",
        [(STALLED_SYNC_RESET, STALLED_SYNC_RESET.replace("(1'b0)", "(prst)"))],
    ),
    "rdata_held": (
        "apb_rdata holds its value after the access",
        [("      apb_ready <= setup_end;\n      apb_rdata <= '0;\n", "      apb_ready <= setup_end;\n")],
    ),
}


def main():
    parser = argparse.ArgumentParser(description="Write broken copies of the APB registers, one folder each.")
    parser.add_argument("source", type=pathlib.Path, help="umve_apb.sv")
    parser.add_argument("folder", type=pathlib.Path, help="folder for the copies")
    args = parser.parse_args()

    try:
        original = args.source.read_text()
    except OSError as error:
        print(f"apb_unit_broken: FAIL, cannot read {args.source}: {error}")
        return 1

    # Apply every replacement, refusing one that does not match exactly once
    copies = {}
    for name, (description, replacements) in BREAKS.items():
        text = original
        for old, new in replacements:
            count = text.count(old)
            if count != 1:
                print(f"apb_unit_broken: FAIL, {name}: the text to replace matches {count} times, not once:")
                print("  " + old.strip().replace("\n", "\n  "))
                return 1
            text = text.replace(old, new)
        copies[name] = (description, text)

    # Write the copies only once all of them apply
    for name, (description, text) in copies.items():
        folder = args.folder / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / args.source.name).write_text(text)
        (folder / "description.txt").write_text(description + "\n")
        print(f"apb_unit_broken: {name}: {description}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
