import json
import sys

# Differing points of the equivalence checker's report, as the cone difference names them: a
# register's data input becomes its D pin, and a port keeps its name.
PINS = {"data": "D", "reset": "RESET_B", "clear": "RESET_B", "set": "SET_B", "enable": "GATE", "clock": "CLK"}

report = json.load(open(sys.argv[1]))
failing = report["diagnosis"]["failing"]
if not failing:
    sys.exit(1)
points = {line.strip() for line in open(sys.argv[2]) if line.strip()}
for entry in failing:
    point = entry["candidate"]
    if ":" in point:
        instance, kind = point.rsplit(":", 1)
        if kind not in PINS:
            sys.exit(f"eco_points: unknown kind of point {point}")
        point = f"{instance}/{PINS[kind]}"
    points.add(point)
with open(sys.argv[2], "w") as stream:
    stream.write("".join(point + "\n" for point in sorted(points)))
