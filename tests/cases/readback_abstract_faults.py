"""Two faulty copies of a LEF abstract for the read-back check (LEF SETTINGS OUTPUT_DIR).

pin_moved.lef moves the first signal pin 0.1 um along y. band_obstruction.lef adds an M7 obstruction of 1 x 10 um
inside the first reserved band.
"""

import re
import sys

lef_path, settings_path, output = sys.argv[1:4]
with open(lef_path) as handle:
    lines = handle.read().split("\n")
settings = {}
with open(settings_path) as handle:
    for line in handle:
        match = re.fullmatch(r"set (reserved_\w+) (\S+)", line.strip())
        if match:
            settings[match.group(1)] = match.group(2)

# A signal pin moved
moved = list(lines)
pin = None
for index, line in enumerate(moved):
    match = re.fullmatch(r"\s*PIN (\S+)", line)
    if match:
        pin = match.group(1)
        signal = False
    if pin and line.strip() == "USE SIGNAL ;":
        signal = True
    match = re.fullmatch(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", line)
    if pin and signal and match:
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        moved[index] = f"{match.group(1)}{x0:g} {y0 + 0.1:g} {x1:g} {y1 + 0.1:g} ;"
        print(f"pin_moved.lef: {pin} moved 0.1 um along y")
        break
else:
    sys.exit("no signal pin with a RECT in " + lef_path)
with open(f"{output}/pin_moved.lef", "w") as handle:
    handle.write("\n".join(moved))

# An obstruction in the first band
blocked = list(lines)
layer = settings["reserved_layer"]
left = float(settings["reserved_offset"]) + 1.0
shape = [f"    LAYER {layer} ;", f"     RECT  {left:g} 10 {left + 1.0:g} 20 ;"]
if "  OBS" in blocked:
    end = blocked.index("  END", blocked.index("  OBS"))
    blocked[end:end] = shape
else:
    end = max(index for index, line in enumerate(blocked) if re.fullmatch(r"END \S+", line) and line != "END LIBRARY")
    blocked[end:end] = ["  OBS"] + shape + ["  END"]
print(f"band_obstruction.lef: {layer} obstruction from {left:g} to {left + 1.0:g} um, 10 to 20 um high")
with open(f"{output}/band_obstruction.lef", "w") as handle:
    handle.write("\n".join(blocked))
