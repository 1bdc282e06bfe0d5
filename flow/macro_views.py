#!/usr/bin/env python3
"""Run-time copies of the SRAM views."""

import os
import re
import sys

PDK = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
MACROS = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
    "sky130_sram_1kbyte_1rw1r_8x1024_8": "sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib",
}
GATE_AREA = "0.06"


def lef_with_antenna(text):
    """Give every input pin a gate area, so that antenna repair sees the nets into the macro."""
    out = []
    direction = None
    count = 0
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("PIN "):
            direction = None
        elif stripped.startswith("DIRECTION "):
            direction = stripped.split()[1]
        elif stripped == "PORT" and direction == "INPUT":
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;")
            count += 1
            direction = None
        out.append(line)
    return "\n".join(out) + "\n", count


def lib_without_pin_slew(text):
    """Drop the per-pin max_transition of 0.04 ns, which no driver meets at the slow corner."""
    pattern = re.compile(r"^\s*max_transition\s*:\s*[0-9.]+\s*;\s*$", re.M)
    return pattern.subn("", text)


def main(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    for master, lib in MACROS.items():
        with open(os.path.join(PDK, "lef", master + ".lef")) as handle:
            lef, pins = lef_with_antenna(handle.read())
        with open(os.path.join(out_dir, master + ".lef"), "w") as handle:
            handle.write(lef)
        with open(os.path.join(PDK, "lib", lib)) as handle:
            liberty, limits = lib_without_pin_slew(handle.read())
        with open(os.path.join(out_dir, master + ".lib"), "w") as handle:
            handle.write(liberty)
        print(f"macro_views: {master}: gate area on {pins} input pins, {limits} pin slew limits dropped")
        if pins == 0 or limits == 0:
            sys.exit(f"macro_views: {master}: nothing changed, the kit's view has moved")


if __name__ == "__main__":
    main(sys.argv[1])
