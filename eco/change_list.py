import json
import sys

# CHANGE LIST FOR THE LAYOUT STAGE
# One change a line, in the order the stage applies them (eco1_netlist.tcl).
changes = json.load(open(sys.argv[1]))

for entry in changes["remove"] + changes["add"]:
    if entry["kind"] == "port":
        sys.exit(f"change_list: the ports differ ({entry['port']}), which an ECO may not change")

new_nets = set()
for entry in changes["add"]:
    new_nets.update(net for net in entry["pins"].values() if net and net.startswith("eco1_"))
for entry in changes["reconnect"]:
    if entry["net"] is None:
        sys.exit(f"change_list: {entry['inst']}/{entry['pin']} would be left open")
    if entry["net"].startswith("eco1_"):
        new_nets.add(entry["net"])

for entry in changes["remove"]:
    print("remove", entry["inst"], entry["kind"])
for net in sorted(new_nets):
    print("net", net)
for entry in changes["add"]:
    pins = " ".join(f"{pin}={net}" for pin, net in entry["pins"].items() if net is not None)
    print("add", entry["inst"], entry["master"], pins)
for entry in changes["reconnect"]:
    if entry["inst"] is None:
        print("port", entry["pin"], entry["net"])
    else:
        print("reconnect", entry["inst"], entry["pin"], entry["net"])
