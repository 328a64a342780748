"""Moves the M1 shapes of the CLK pin of ICGx8DC into the cell's obstructions,
in a run-time copy of a cell LEF, so that the router reaches the pin on its
M2 strap only."""

import sys

CELLS = ("ICGx8DC_ASAP7_75t_L", "ICGx8DC_ASAP7_75t_SL")

path = sys.argv[1]
lines = []
macro = pin = layer = None
moved = []
changed = 0
for line in open(path):
    words = line.split()
    keyword = words[0] if words else ""
    if keyword == "MACRO":
        macro, moved = words[1], []
    if macro in CELLS:
        if keyword == "PIN":
            pin = words[1]
        elif keyword == "END" and words[1:2] == [pin]:
            pin = None
        elif keyword == "LAYER":
            layer = words[1]
        if pin == "CLK" and layer == "M1" and keyword in ("LAYER", "RECT"):
            if keyword == "RECT":
                moved.append(line)
            continue
        if keyword == "OBS":
            lines += [line, "    LAYER M1 ;\n"] + moved
            changed += 1
            continue
    lines.append(line)
if changed != sum(1 for cell in CELLS if f"MACRO {cell}\n" in "".join(lines)):
    raise SystemExit(f"icg_clock_pin: {path}: CLK shapes moved in {changed} cells")
open(path, "w").writelines(lines)
print(f"icg_clock_pin: {path}: {changed} cells")
