#!/usr/bin/env python3
"""Run-time views of the SRAM macros."""

import os
import re
import sys

MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
CORNER = "TT_1p8V_25C"
ANTENNA = "      ANTENNAGATEAREA 0.06 ;\n"
LIMITED_BUSES = {"addr0", "addr1", "wmask0"}


def fail(message):
    print(f"make_views: error: {message}", file=sys.stderr)
    sys.exit(1)


def add_antenna(text, name):
    # Put the gate area right after the direction of every input pin.
    lines = text.splitlines(keepends=True)
    result = []
    pin = None
    inputs = 0
    marked = 0
    for line in lines:
        result.append(line)
        opening = re.match(r"\s*PIN\s+(\S+)", line)
        if opening:
            pin = opening.group(1)
            continue
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            inputs += 1
            result.append(ANTENNA)
            marked += 1
        if pin and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
    if "ANTENNAGATEAREA" in text:
        fail(f"{name}: the kit LEF already has antenna values")
    if inputs == 0 or marked != inputs:
        fail(f"{name}: {marked} of {inputs} input pins marked")
    return "".join(result), marked


def drop_limit(text, name):
    # Remove the 0.04 ns limit from the address and mask buses only.
    lines = text.splitlines(keepends=True)
    result = []
    group = None
    removed = []
    for line in lines:
        opening = re.match(r"\s*(bus|pin)\s*\(\s*([^)\s]+)\s*\)", line)
        if opening:
            group = opening.group(2)
        if re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            if group not in LIMITED_BUSES:
                fail(f"{name}: 0.04 ns limit on {group}, expected only on {sorted(LIMITED_BUSES)}")
            removed.append(group)
            continue
        result.append(line)
    if sorted(removed) != sorted(LIMITED_BUSES):
        fail(f"{name}: removed the limit on {sorted(removed)}, expected {sorted(LIMITED_BUSES)}")
    return "".join(result), removed


def main():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros")
    out = sys.argv[1] if len(sys.argv) > 1 else "build/views"
    os.makedirs(out, exist_ok=True)

    for name in MACROS:
        lef_in = os.path.join(kit, "lef", f"{name}.lef")
        lib_in = os.path.join(kit, "lib", f"{name}_{CORNER}.lib")
        for path in (lef_in, lib_in):
            if not os.path.isfile(path):
                fail(f"missing {path}")

        with open(lef_in) as handle:
            lef, marked = add_antenna(handle.read(), name)
        with open(os.path.join(out, f"{name}.lef"), "w") as handle:
            handle.write(lef)
        print(f"make_views: {name}.lef: antenna gate area on {marked} input pins")

        with open(lib_in) as handle:
            lib, removed = drop_limit(handle.read(), name)
        with open(os.path.join(out, f"{name}_{CORNER}.lib"), "w") as handle:
            handle.write(lib)
        print(f"make_views: {name}_{CORNER}.lib: max_transition removed on {', '.join(removed)}")


if __name__ == "__main__":
    main()
