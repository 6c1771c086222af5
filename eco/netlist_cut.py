import argparse
import fnmatch
import json
import sys
import time
from collections import Counter

import netlist_cone as nc
import netlist_diff as nd

# The new cones are walked by recursion.
sys.setrecursionlimit(1000000)
nd.PREFIX = "eco2"
CUT_PORT = "eco2_cut_"
INVERTER = ("sg13g2_inv_1", "A", "Y")

# A signature with few ones or few zeros also matches nets of other functions (wide AND and OR
# terms, decoder outputs), so such a net is rebuilt rather than cut.
BALANCE = 16


def unit(name):
    return name.split(".")[0] if "." in name else "top"


def balanced(signature):
    ones = bin(signature).count("1")
    return BALANCE <= ones <= nc.WIDTH - BALANCE


def read_points(path):
    if not path:
        return set(), set()
    lines = {line.strip() for line in open(path) if line.strip()}
    refuted = {line for line in lines if line.startswith(CUT_PORT)}
    return lines - refuted, refuted


# CUT DIFFERENCE
# A point is a register, clock gate or macro input pin, or an output port, and it changes as in
# the cone difference (eco/netlist_cone.py). Its new logic is walked back from the point. The walk
# stops at a net that the old netlist has with the same structure, or else at one that has the
# same simulated function (or its complement, behind a new inverter) and has not been refuted.
# Every such functional cut is handed to the equivalence check as an output port on both sides.
def cut_difference(old, new, structure, forced, refuted_ports, skipped_ports, screen=False):
    library = structure.library
    old_sim = nc.Simulation(old)
    new_sim = nc.Simulation(new)

    old_nets = {}
    for net, value in old.values.items():
        if value not in old_nets or (old.is_root(net) and not old.is_root(old_nets[value])):
            old_nets[value] = net

    # An input port of the layout feeds its logic through a port buffer, and new cells read the
    # buffer's output in the same way.
    port_buffers = {}
    for bit, direction in old.netlist.ports.items():
        if direction != "input":
            continue
        for instance, _ in old.loads.get(bit, ()):
            master = old.master(instance)
            if master.role == "buffer":
                output = old.netlist.cells[instance][1].get(master.outputs()[0])
                if output is not None:
                    old_nets[old.value_of(bit)] = output
                    port_buffers[bit] = output
                    break

    # SIGNATURES OF THE OLD NETS
    # Nets driven by logic come first, then buffered copies, each group in name order.
    signatures = {}
    for net in sorted(old.values, key=lambda name: (not old.is_root(name), name)):
        if net in nd.CONSTANTS.values():
            continue
        driver = old.drivers.get(net)
        if driver is None or driver[0] == "alias":
            continue
        if driver[0] == "port":
            if old.netlist.ports.get(driver[1]) != "input":
                continue
            net = port_buffers.get(driver[1], net)
        elif old.master(driver[0]).role not in ("logic", "buffer", "anchor"):
            continue
        signature = old_sim.value(net)
        if balanced(signature):
            signatures.setdefault(signature, net)

    def anchors(evaluation):
        return {name for name, (master, _) in evaluation.netlist.cells.items()
                if library.master(master).role == "anchor"}

    old_anchors = anchors(old)
    new_anchors = anchors(new)
    for name in sorted(old_anchors - new_anchors):
        if not nd.CLOCK_GATE.match(old.netlist.cells[name][0]):
            raise nd.Failure(f"register {name} is removed by the change")
    matched = old_anchors & new_anchors
    taken = set(old.netlist.cells) | old.netlist.net_names | set(old.drivers) | set(old.netlist.ports)

    def unique(name):
        candidate = name
        number = 1
        while candidate in taken:
            candidate = f"{name}_{number}"
            number += 1
        taken.add(candidate)
        return candidate

    # CHANGED POINTS
    fresh = set()
    stack = []
    for name in new_anchors - matched:
        master = library.master(new.netlist.cells[name][0])
        stack.extend(net for pin, net in new.netlist.cells[name][1].items() if master.directions[pin] == "output")
    while stack:
        net = stack.pop()
        if net in fresh:
            continue
        fresh.add(net)
        for instance, _ in new.loads.get(net, ()):
            master = new.master(instance)
            if master.role in ("logic", "buffer"):
                stack.extend(output for pin, output in new.netlist.cells[instance][1].items()
                             if master.directions[pin] == "output")
    changed = []
    kinds = Counter()

    def judge(point, old_net, new_net):
        if point in forced:
            kinds["named by the check"] += 1
            return True
        if new_net in fresh:
            kinds["reads a new register"] += 1
            return True
        if old.value_of(old_net) == new.value_of(new_net):
            kinds["same structure"] += 1
            return False
        if old_sim.value(old_net) != new_sim.value(new_net):
            kinds["simulated"] += 1
            return True
        kinds["same values"] += 1
        return False

    for instance in sorted(matched):
        old_pins = old.netlist.cells[instance][1]
        master = library.master(new.netlist.cells[instance][0])
        new_pins = new.netlist.cells[instance][1]
        for pin in master.inputs():
            # Clock pins keep the layout's tree, which the change leaves alone.
            if pin == "CLK" or pin.endswith("_CLK"):
                continue
            if judge(f"{instance}/{pin}", old_pins.get(pin), new_pins.get(pin)):
                changed.append((instance, pin))
    for bit in new.netlist.port_order:
        if new.netlist.ports[bit] != "output" or any(fnmatch.fnmatchcase(bit, pattern) for pattern in skipped_ports):
            continue
        if judge(bit, old.netlist.port_nets[bit], new.netlist.port_nets[bit]):
            changed.append((None, bit))

    # NEW LOGIC UP TO THE CUTS
    add = []
    added_cells = set()
    new_names = {}
    resolved = {}
    cuts = {}          # new root net -> (port, net of the ECO netlist, kind)
    candidates = {}    # the same for screening, with the old net itself
    refuted = Counter()
    cut_kinds = Counter()

    def name_output(root):
        if root not in new_names:
            new_names[root] = unique(f"{nd.PREFIX}_{nd.simple_name(root)}")
        return new_names[root]

    def cut_port(root):
        return f"{CUT_PORT}{nd.simple_name(root)}"

    def net_for(net):
        if net is None or net in nd.CONSTANTS.values():
            return net
        value = new.value_of(net)
        key = structure.keys[value]
        if key[0] == "constant":
            return key[1]
        if key[0] in ("open", "undriven"):
            return None
        if value in old_nets:
            cut_kinds["structure"] += 1
            return old_nets[value]
        root = new.root(net)
        if root in resolved:
            return resolved[root]
        driver = new.drivers.get(root)
        if driver is None or driver[0] in ("port", "alias"):
            raise nd.Failure(f"{root} has no logic driver and no match in the old netlist")
        instance = driver[0]
        result = None
        if new.role(instance) == "anchor":
            result = name_output(root)
        elif cut_port(root) in refuted_ports:
            refuted[unit(instance)] += 1
        elif screen:
            signature = new_sim.value(root)
            if balanced(signature) and signature in signatures:
                candidates[root] = (cut_port(root), signatures[signature], "same")
            elif balanced(signature) and signature ^ nc.MASK in signatures:
                candidates[root] = (cut_port(root), signatures[signature ^ nc.MASK], "inverse")
        else:
            signature = new_sim.value(root)
            if balanced(signature) and signature in signatures:
                result = signatures[signature]
                cuts[root] = (cut_port(root), result, "same")
            elif balanced(signature) and signature ^ nc.MASK in signatures:
                result = name_output(root)
                master_name, input_pin, output_pin = INVERTER
                add.append({"inst": unique(f"{nd.PREFIX}_inv_{nd.simple_name(root)}"), "master": master_name,
                            "kind": "logic", "source": instance,
                            "pins": {output_pin: result, input_pin: signatures[signature ^ nc.MASK]}})
                cuts[root] = (cut_port(root), result, "inverse")
        if result is None:
            result = name_output(root)
            resolved[root] = result
            if instance not in added_cells:
                added_cells.add(instance)
                add_cell(instance, unique(f"{nd.PREFIX}_{nd.simple_name(instance)}"))
        resolved[root] = result
        return result

    def add_cell(instance, cell_name):
        master_name, pins = new.netlist.cells[instance]
        master = library.master(master_name)
        entry = {"inst": cell_name, "master": master_name, "kind": master.role, "source": instance, "pins": {}}
        add.append(entry)
        for pin in sorted(pins, key=nd.pin_order):
            if master.directions[pin] == "output":
                entry["pins"][pin] = name_output(new.root(pins[pin]))
                resolved.setdefault(new.root(pins[pin]), entry["pins"][pin])
        for pin in sorted(pins, key=nd.pin_order):
            if master.directions[pin] != "output":
                entry["pins"][pin] = net_for(pins[pin])

    for instance in sorted(new_anchors - matched):
        add_cell(instance, instance)

    reconnect = []
    for instance, pin in changed:
        if instance is None:
            reconnect.append({"inst": None, "pin": pin, "net": net_for(new.netlist.port_nets[pin]),
                              "old_net": old.netlist.port_nets[pin]})
        else:
            reconnect.append({"inst": instance, "pin": pin,
                              "net": net_for(new.netlist.cells[instance][1].get(pin)),
                              "old_net": old.netlist.cells[instance][1].get(pin)})
    # A point whose new function is already an old net needs no cell, and is only reconnected.
    reconnect = [entry for entry in reconnect if entry["net"] != entry["old_net"]]

    # DEAD LOGIC
    # Only cells that reached a point before the change and reach none after it go.
    def live_cells(netlist):
        drivers = {}
        for name, (master_name, pins) in netlist.cells.items():
            master = library.master(master_name)
            for pin, net in pins.items():
                if master.directions[pin] == "output":
                    drivers[net] = name
        live = set()
        stack = list(netlist.port_nets.values())
        for name, (master_name, pins) in netlist.cells.items():
            master = library.master(master_name)
            if master.role == "anchor":
                live.add(name)
                stack.extend(net for pin, net in pins.items() if master.directions[pin] != "output")
        while stack:
            net = stack.pop()
            if net in netlist.aliases:
                stack.append(netlist.aliases[net])
                continue
            driver = drivers.get(net)
            if driver is None or driver in live:
                continue
            live.add(driver)
            master_name, pins = netlist.cells[driver]
            master = library.master(master_name)
            stack.extend(net for pin, net in pins.items() if master.directions[pin] != "output")
        return live

    changes = {"remove": [], "add": add, "reconnect": reconnect}
    patched, problems = nd.apply_changes(old.netlist, changes, library)
    if problems:
        raise nd.Failure("; ".join(problems[:5]))
    live_before = live_cells(old.netlist)
    live_after = live_cells(patched)
    remove = []
    for name, (master_name, _) in old.netlist.cells.items():
        role = library.master(master_name).role
        if role in ("logic", "buffer", "tie") and name in live_before and name not in live_after:
            remove.append({"inst": name, "master": master_name, "kind": role})
    changes["remove"] = remove

    # NETLISTS FOR THE PROOF
    # The layout's copies of a clock gate go back onto their original, which the new netlist
    # pairs by name. Each functional cut is an output port on both sides.
    def merge_gate_copies(proof):
        originals = sorted(new_anchors, key=len, reverse=True)
        merged = 0
        for name in sorted(old_anchors - new_anchors):
            original = next((candidate for candidate in originals if name.startswith(candidate + "_")), None)
            if original is None:
                raise nd.Failure(f"clock gate {name} of the layout has no original in the new netlist")
            copy_master = library.master(proof.cells[name][0])
            copy_outputs = {pin: net for pin, net in proof.cells[name][1].items()
                            if copy_master.directions[pin] == "output"}
            original_pins = proof.cells[original][1]
            renamed = {net: original_pins[pin] for pin, net in copy_outputs.items()}
            del proof.cells[name]
            for _, pins in proof.cells.values():
                for pin, net in pins.items():
                    if net in renamed:
                        pins[pin] = renamed[net]
            merged += 1
        return merged

    # SCREENING
    # Every candidate of the new logic, at any depth, becomes a port: on the old netlist with the
    # whole new logic added and no old cell removed, so that every register has its partner and
    # every old net is still there, and on the new one behind an inverter where the old net holds
    # the complement.
    if screen:
        screened_old = nd.apply_changes(old.netlist, {"remove": [], "add": add, "reconnect": reconnect}, library)[0]
        merge_gate_copies(screened_old)
        screened_new = nd.apply_changes(new.netlist, {"remove": [], "add": [], "reconnect": []}, library)[0]
        master_name, input_pin, output_pin = INVERTER
        for root, (port, net, kind) in sorted(candidates.items()):
            driven = root
            if kind == "inverse":
                driven = unique(f"{port}_inverse")
                screened_new.cells[unique(f"{port}_inverter")] = [master_name, {input_pin: root, output_pin: driven}]
            for netlist, source in ((screened_old, net), (screened_new, driven)):
                netlist.ports[port] = "output"
                netlist.port_order.append(port)
                netlist.port_nets[port] = source
        figures = {"changed_points": len(changed), "candidates": dict(Counter(kind for _, _, kind in candidates.values())),
                   "refuted_cuts_met": dict(refuted)}
        return figures, screened_old, screened_new

    proof = nd.apply_changes(old.netlist, changes, library)[0]
    merged = merge_gate_copies(proof)
    plain = nd.apply_changes(proof, {"remove": [], "add": [], "reconnect": []}, library)[0]
    reference = nd.apply_changes(new.netlist, {"remove": [], "add": [], "reconnect": []}, library)[0]
    for root, (port, net, _) in sorted(cuts.items()):
        for netlist, driven in ((proof, net), (reference, root)):
            netlist.ports[port] = "output"
            netlist.port_order.append(port)
            netlist.port_nets[port] = driven

    changes["cuts"] = [{"port": port, "new_net": root, "net": net, "kind": kind}
                       for root, (port, net, kind) in sorted(cuts.items())]
    changes["figures"] = {
        "changed_points": len(changed),
        "points_by_kind": dict(kinds),
        "points_by_unit": dict(Counter(unit(instance or "top") for instance, _ in changed)),
        "added_cells": len(add),
        "added_by_unit": dict(Counter(unit(entry["source"]) for entry in add)),
        "removed_cells": len(remove),
        "removed_by_unit": dict(Counter(unit(entry["inst"]) for entry in remove)),
        "reconnected_pins": len(reconnect),
        "new_registers": len(new_anchors - matched),
        "functional_cuts": dict(Counter(kind for _, _, kind in cuts.values())),
        "refuted_cuts_met": dict(refuted),
        "gate_copies_merged_for_the_proof": merged,
    }
    return changes, proof, reference, plain


# CHANGE LIST FOR THE LAYOUT STAGE
# One change a line, in the order the layout stage applies them.
def change_list(changes, path):
    new_nets = set()
    for entry in changes["add"]:
        new_nets.update(net for net in entry["pins"].values() if net and net.startswith(nd.PREFIX + "_"))
    for entry in changes["reconnect"]:
        if entry["net"] is None:
            raise nd.Failure(f"{entry['inst']}/{entry['pin']} would be left open")
        if entry["net"].startswith(nd.PREFIX + "_"):
            new_nets.add(entry["net"])
    with open(path, "w") as stream:
        for entry in changes["remove"]:
            stream.write(f"remove {entry['inst']} {entry['kind']}\n")
        for net in sorted(new_nets):
            stream.write(f"net {net}\n")
        for entry in changes["add"]:
            pins = " ".join(f"{pin}={net}" for pin, net in entry["pins"].items() if net is not None)
            stream.write(f"add {entry['inst']} {entry['master']} {pins}\n")
        for entry in changes["reconnect"]:
            if entry["inst"] is None:
                stream.write(f"port {entry['pin']} {entry['net']}\n")
            else:
                stream.write(f"reconnect {entry['inst']} {entry['pin']} {entry['net']}\n")


def main():
    parser = argparse.ArgumentParser(description="Cut difference of two flat gate-level netlists for a functional ECO.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--points", help="points and cut ports that the equivalence check found different")
    parser.add_argument("--screen-old", help="screen the candidate cuts: the old netlist with a port on each")
    parser.add_argument("--screen-new", help="screen the candidate cuts: the new netlist with a port on each")
    parser.add_argument("--out")
    parser.add_argument("--list-out")
    parser.add_argument("--netlist-out")
    parser.add_argument("--proof-out", help="the ECO netlist with merged clock-gate copies and cut ports")
    parser.add_argument("--reference-out", help="the new netlist with the cut ports")
    parser.add_argument("--plain-out", help="the ECO netlist with merged clock-gate copies alone")
    parser.add_argument("--skip-port", action="append", default=[],
                        help="output ports that the layout drives otherwise (scan outputs)")
    arguments = parser.parse_args()
    outputs = (arguments.out, arguments.list_out, arguments.netlist_out, arguments.proof_out,
               arguments.reference_out, arguments.plain_out)
    if bool(arguments.screen_old) != bool(arguments.screen_new):
        parser.error("--screen-old and --screen-new go together")
    if not arguments.screen_old and not all(outputs):
        parser.error("the cut needs every output but the screen's")
    start = time.time()
    try:
        library = nd.Library(arguments.liberty)
        if library.master(INVERTER[0]) is None:
            raise nd.Failure(f"no {INVERTER[0]} in the libraries")
        structure = nd.Structure(library, True)
        old = nd.Evaluation(nd.parse_verilog(arguments.old, library), structure)
        new = nd.Evaluation(nd.parse_verilog(arguments.new, library), structure)
        forced, refuted = read_points(arguments.points)
        if arguments.screen_old:
            figures, screened_old, screened_new = cut_difference(old, new, structure, forced, refuted,
                                                                 arguments.skip_port, screen=True)
            nd.write_verilog(screened_old, library, arguments.screen_old)
            nd.write_verilog(screened_new, library, arguments.screen_new)
            print(f"netlist_cut: screen {figures['changed_points']} changed points, candidates {figures['candidates']}, "
                  f"{sum(figures['refuted_cuts_met'].values())} refuted nets met")
            print(f"netlist_cut: PASS in {time.time() - start:.0f} s")
            return 0
        changes, proof, reference, plain = cut_difference(old, new, structure, forced, refuted, arguments.skip_port)
        with open(arguments.out, "w") as stream:
            json.dump(changes, stream, indent=1)
            stream.write("\n")
        change_list(changes, arguments.list_out)
        patched, problems = nd.apply_changes(old.netlist, changes, library)
        if problems:
            raise nd.Failure("; ".join(problems[:5]))
        nd.write_verilog(patched, library, arguments.netlist_out)
        nd.write_verilog(proof, library, arguments.proof_out)
        nd.write_verilog(reference, library, arguments.reference_out)
        nd.write_verilog(plain, library, arguments.plain_out)
    except nd.Failure as failure:
        print(f"netlist_cut: FAIL, {failure}")
        return 1
    figures = changes["figures"]
    print(f"netlist_cut: {figures['changed_points']} changed points {figures['points_by_unit']}")
    print(f"netlist_cut: points by kind {figures['points_by_kind']}")
    print(f"netlist_cut: add {figures['added_cells']} cells {figures['added_by_unit']}")
    print(f"netlist_cut: remove {figures['removed_cells']} cells {figures['removed_by_unit']}")
    print(f"netlist_cut: cut at {figures['functional_cuts']} nets of the same function, "
          f"{sum(figures['refuted_cuts_met'].values())} refuted nets rebuilt {figures['refuted_cuts_met']}")
    print(f"netlist_cut: {figures['new_registers']} new registers, {figures['reconnected_pins']} pins reconnected")
    print(f"netlist_cut: PASS in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
