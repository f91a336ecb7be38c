import os
import re
import sys

# preferred direction of each signal layer; the pitches are read from the DEF's tracks
LAYERS = {
    "Metal1": "H",
    "Metal2": "V",
    "Metal3": "H",
    "Metal4": "V",
    "Metal5": "H",
}

with open(os.environ["FLOW_REGION"]) as handle:
    count, x0, y0, x1, y1 = handle.read().split()
x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))

dbu = None
lengths = {layer: 0.0 for layer in LAYERS}
pitches = {}
others = {}
in_nets = False
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def clipped(ax, ay, bx, by):
    if ay == by:
        if not y0 <= ay <= y1:
            return 0.0
        low, high = sorted((ax, bx))
        return max(0.0, min(high, x1) - max(low, x0))
    if ax == bx:
        if not x0 <= ax <= x1:
            return 0.0
        low, high = sorted((ay, by))
        return max(0.0, min(high, y1) - max(low, y0))
    return 0.0


def add_path(text):
    match = re.match(r"\s*(?:\+\s*(?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s+(?:\d+\s+)?(.*)", text)
    if not match:
        sys.exit("xpoint_tracks: unparsed route: %s" % text[:80])
    layer = match.group(1)
    if layer not in LAYERS:
        others[layer] = others.get(layer, 0) + 1
        return
    last = None
    for raw_x, raw_y in point.findall(match.group(2)):
        x = last[0] if raw_x == "*" else float(raw_x) / dbu
        y = last[1] if raw_y == "*" else float(raw_y) / dbu
        if last is not None:
            lengths[layer] += clipped(last[0], last[1], x, y)
        last = (x, y)


with open(os.environ["FLOW_DEF"]) as handle:
    statement = ""
    for line in handle:
        if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        if line.startswith("TRACKS "):
            fields = line.split()
            key = (fields[fields.index("LAYER") + 1], fields[1])
            pitches.setdefault(key, set()).add(float(fields[fields.index("STEP") + 1]) / dbu)
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if re.match(r"\+ (ROUTED|FIXED|COVER) |NEW ", stripped):
            if statement:
                add_path(statement)
            statement = stripped
        elif statement and not stripped.startswith("+") and not stripped.startswith("-"):
            statement += " " + stripped
        else:
            if statement:
                add_path(statement)
            statement = ""
    if statement:
        add_path(statement)

if dbu is None:
    sys.exit("xpoint_tracks: no UNITS line in the DEF")
if others:
    sys.exit("xpoint_tracks: routed signal wire on layers without a track table: %s" % ", ".join(
        "%s (%d segments)" % item for item in sorted(others.items())))
width = x1 - x0
height = y1 - y0
print("crosspoint region: %s cells, (%.1f, %.1f) to (%.1f, %.1f) um, %.1f x %.1f um" % (count, x0, y0, x1, y1, width, height))
print("%-8s %5s %12s %12s %7s" % ("layer", "dir", "wire (um)", "tracks (um)", "usage"))
for layer, direction in LAYERS.items():
    # horizontal wires run along the Y tracks, vertical wires along the X tracks
    axis = "Y" if direction == "H" else "X"
    steps = sorted(pitches.get((layer, axis), []))
    if len(steps) != 1:
        sys.exit("xpoint_tracks: %s has %d track grids in %s (pitch %s um), not one" % (
            layer, len(steps), axis, ", ".join("%.2f" % step for step in steps)))
    pitch = steps[0]
    capacity = (height / pitch) * width if direction == "H" else (width / pitch) * height
    print("%-8s %5s %12.0f %12.0f %6.1f%%" % (layer, direction, lengths[layer], capacity, 100.0 * lengths[layer] / capacity))
if sum(lengths.values()) == 0.0:
    sys.exit("xpoint_tracks: no routed wire found in the region")
