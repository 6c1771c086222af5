import json
import sys

# Differing points of the equivalence checker's report, as the cut difference names them: from
# the failing list of a full proof and from the points that a sweep (search: points) leaves. A
# register's data input becomes its D pin, a clock gate's input its GATE pin, and a port or cut
# port keeps its name. A point that the sweep leaves undecided counts as differing.
PINS = {"data": "D", "reset": "RESET_B", "clear": "RESET_B", "set": "SET_B", "enable": "GATE",
        "input": "GATE", "clock": "CLK"}

report = json.load(open(sys.argv[1]))
found = [entry["candidate"] for entry in report["diagnosis"]["failing"]]
for reason in report.get("reasons", []):
    if reason.get("code") == "points-left":
        if reason["objects_count"] != len(reason["objects"]):
            sys.exit(f"eco2_points: the report lists {len(reason['objects'])} of {reason['objects_count']} points")
        found += [item.split(" ", 1)[1] for item in reason["objects"]]
if not found:
    sys.exit(1)
points = {line.strip() for line in open(sys.argv[2]) if line.strip()}
for point in found:
    if ":" in point:
        instance, kind = point.rsplit(":", 1)
        if kind not in PINS:
            sys.exit(f"eco2_points: unknown kind of point {point}")
        point = f"{instance}/{PINS[kind]}"
    points.add(point)
with open(sys.argv[2], "w") as stream:
    stream.write("".join(point + "\n" for point in sorted(points)))
