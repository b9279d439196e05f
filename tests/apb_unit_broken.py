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

IDLE_SYNC_RESET = """\
  umve_sync u_idle_sync (
    .clk      (pclk),
    .rst      (1'b0),
"""

PORT_GATE = """\
  assign apb_ready = ready_register & !prst;
  assign apb_rdata = rdata_register & {32{!prst}};
  assign apb_slverr = slverr_register & !prst;
"""

PORT_UNGATED = """\
  assign apb_ready = ready_register;
  assign apb_rdata = rdata_register;
  assign apb_slverr = slverr_register;
"""

CORE_RESET_FLAG = """\
    if (rst) begin
      core_reset_flag <= 1'b1;
    end else if (core_reset_echo) begin
      core_reset_flag <= 1'b0;
    end
"""

APB = "umve_apb.sv"
HANDSHAKE = "umve_handshake.sv"

# Each copy: a description and, by file, the replacements that make it, each of which must match exactly once
BREAKS = {
    "valid_alone": (
        "the core register takes res_valid alone",
        {APB: [("stalled_held <= res_valid && !res_ready;", "stalled_held <= res_valid;")]},
    ),
    "no_reset_gate": (
        "STATUS bit 2 reads the synchronized STALLED without the core reset term",
        {APB: [("stalled_seen && !core_reset_seen, idle_seen", "stalled_seen, idle_seen")]},
    ),
    "kept_in_reset": (
        "the core register is not cleared in the core reset",
        {APB: [(CORE_REGISTER, "    stalled_held <= res_valid && !res_ready;\n")]},
    ),
    "no_synchronizer": (
        "STATUS bit 2 reads the core register directly",
        {APB: [("{29'd0, stalled_seen && !core_reset_seen", "{29'd0, stalled_held && !core_reset_seen")]},
    ),
    "valid_and_ready": (
        "the core register takes res_valid and res_ready",
        {APB: [("stalled_held <= res_valid && !res_ready;", "stalled_held <= res_valid && res_ready;")]},
    ),
    "one_flop": (
        "STATUS bit 2 reads the first stage of the synchronizer",
        {APB: [("{29'd0, stalled_seen && !core_reset_seen",
                "{29'd0, u_stalled_sync.first_stage && !core_reset_seen")]},
    ),
    "sync_in_apb_reset": (
        "the STALLED synchronizer is cleared in the APB reset",
        {APB: [(STALLED_SYNC_RESET, STALLED_SYNC_RESET.replace("(1'b0)", "(prst)"))]},
    ),
    "rdata_held": (
        "apb_rdata holds its value after the access",
        {APB: [("      ready_register <= setup_end;\n      rdata_register <= '0;\n", "      ready_register <= setup_end;\n")]},
    ),
    "idle_sync_in_apb_reset": (
        "the IDLE synchronizer is cleared in the APB reset, as in release 1.7",
        {APB: [(IDLE_SYNC_RESET, IDLE_SYNC_RESET.replace("(1'b0)", "(prst)"))]},
    ),
    "ports_ungated": (
        "apb_ready, apb_rdata and apb_slverr are not held low from the rise of the APB reset, as in release 1.7",
        {APB: [(PORT_GATE, PORT_UNGATED)]},
    ),
    "error_source_core_reset": (
        "the core side of the error handshake is reset by the core reset alone, as in release 1.7",
        {
            APB: [
                (".source_rst  (crossing_rst),", ".source_rst  (rst),"),
                ("error_source_idle && !crossing_rst && error_pending", "error_source_idle && error_pending"),
            ]
        },
    ),
    "flag_follows_reset": (
        "the core reset's flag follows the core reset alone, as in release 1.7",
        {APB: [(CORE_RESET_FLAG, "    core_reset_flag <= rst;\n")]},
    ),
    "write_unanswered": (
        "a write takes effect in an access phase that the port does not answer, as in release 1.7",
        {APB: [("apb_sel && apb_enable && apb_write && ready_register;", "apb_sel && apb_enable && apb_write;")]},
    ),
    "take_in_reset": (
        "the handshake's target takes the data also in reset, from !target_rst && request_seen stuck at 1",
        {HANDSHAKE: [("assign target_take = !target_rst && request_seen && !acknowledge;",
                      "assign target_take = 1'b1 && !acknowledge;")]},
    ),
}


def main():
    parser = argparse.ArgumentParser(description="Write broken copies of the APB registers, one folder each.")
    parser.add_argument("rtl", type=pathlib.Path, help="folder of the RTL to break")
    parser.add_argument("folder", type=pathlib.Path, help="folder for the copies")
    args = parser.parse_args()

    originals = {}
    for name in (APB, HANDSHAKE):
        try:
            originals[name] = (args.rtl / name).read_text()
        except OSError as error:
            print(f"apb_unit_broken: FAIL, cannot read {args.rtl / name}: {error}")
            return 1

    # Apply every replacement, refusing one that does not match exactly once
    copies = {}
    for name, (description, changes) in BREAKS.items():
        texts = {}
        for file, replacements in changes.items():
            text = originals[file]
            for old, new in replacements:
                count = text.count(old)
                if count != 1:
                    print(f"apb_unit_broken: FAIL, {name}: the text to replace in {file} matches {count} times, "
                          "not once:")
                    print("  " + old.strip().replace("\n", "\n  "))
                    return 1
                text = text.replace(old, new)
            texts[file] = text
        copies[name] = (description, texts)

    # Write the copies only once all of them apply, each with the files that it changes
    for name, (description, texts) in copies.items():
        folder = args.folder / name
        folder.mkdir(parents=True, exist_ok=True)
        for file, text in texts.items():
            (folder / file).write_text(text)
        (folder / "description.txt").write_text(description + "\n")
        print(f"apb_unit_broken: {name}: {description} ({', '.join(texts)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
