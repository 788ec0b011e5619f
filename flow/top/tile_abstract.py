import re
import sys

source = sys.argv[1]
target = sys.argv[2]

# M3 PINS AT THE KIT'S WIDTH
# The kit's M3 takes only the widths of its width table (18 nm and up), and
# the router finds no access point on a 24 nm M3 pin. Each M3 pin shape of
# the tile is narrowed to 18 nm about its centre, which stays on the M3 track
# and inside the tile's own metal.
width = 0.018
pin = None
layer = None
narrowed = 0
lines = []
with open(source) as file:
    for line in file:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[:1] == ["OBS"]:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin is not None and layer == "M3":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            if x2 - x1 < y2 - y1:
                centre = (x1 + x2) / 2
                x1, x2 = centre - width / 2, centre + width / 2
            else:
                centre = (y1 + y2) / 2
                y1, y2 = centre - width / 2, centre + width / 2
            indent = re.match(r"\s*", line).group(0)
            line = f"{indent}RECT  {x1:.4f} {y1:.4f} {x2:.4f} {y2:.4f} ;\n"
            narrowed += 1
        lines.append(line)

with open(target, "w") as file:
    file.writelines(lines)
print(f"{target}: {narrowed} M3 pin shapes narrowed to {width * 1000:.0f} nm")
