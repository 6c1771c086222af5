import argparse
import fnmatch
import json
import sys
import time
from collections import Counter, defaultdict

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

# A substitution pays where its old net reaches several points. Below that the points are
# rebuilt one by one as before.
SUBSTITUTION_REACH = 8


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


# NETS OF THE BASE
# The base is the old netlist, or the old netlist with its substitutions. Each value of the
# structure and each balanced signature names one net of it, a logic net before a buffered copy.
# Excluded nets (those whose function a substitution changes) name none.
def base_maps(base, base_sim, excluded=frozenset()):
    nets = {}
    for net, value in base.values.items():
        if net in excluded:
            continue
        if value not in nets or (base.is_root(net) and not base.is_root(nets[value])):
            nets[value] = net

    # An input port of the layout feeds its logic through a port buffer, and new cells read the
    # buffer's output in the same way.
    port_buffers = {}
    for bit, direction in base.netlist.ports.items():
        if direction != "input":
            continue
        for instance, _ in base.loads.get(bit, ()):
            master = base.master(instance)
            if master.role == "buffer":
                output = base.netlist.cells[instance][1].get(master.outputs()[0])
                if output is not None:
                    nets[base.value_of(bit)] = output
                    port_buffers[bit] = output
                    break

    # SIGNATURES
    # Nets driven by logic come first, then buffered copies, each group in name order.
    signatures = {}
    for net in sorted(base.values, key=lambda name: (not base.is_root(name), name)):
        if net in nd.CONSTANTS.values() or net in excluded:
            continue
        driver = base.drivers.get(net)
        if driver is None or driver[0] == "alias":
            continue
        if driver[0] == "port":
            if base.netlist.ports.get(driver[1]) != "input":
                continue
            net = port_buffers.get(driver[1], net)
        elif base.master(driver[0]).role not in ("logic", "buffer", "anchor"):
            continue
        signature = base_sim.value(net)
        if balanced(signature):
            signatures.setdefault(signature, net)
    return nets, signatures


# SUBSTITUTIONS
# An old net whose loads move to the new logic of a new net. The file holds one pair a line,
# the old net and the new one.
def read_substitutions(path):
    if not path:
        return {}
    pairs = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            pairs[fields[0]] = fields[1]
    return pairs


def write_substitutions(pairs, path):
    with open(path, "w") as stream:
        stream.write("".join(f"{old_net} {new_net}\n" for old_net, new_net in sorted(pairs.items())))


# Points an old net reaches through logic and buffers.
def reached_points(evaluation, net, port_bits):
    found = set()
    seen = {net}
    stack = [net]
    while stack:
        current = stack.pop()
        found.update((None, bit) for bit in port_bits.get(current, ()))
        for instance, pin in evaluation.loads.get(current, ()):
            master = evaluation.master(instance)
            if master.role == "anchor":
                if pin != "CLK" and not pin.endswith("_CLK"):
                    found.add((instance, pin))
            elif master.role in ("logic", "buffer"):
                for output_pin, output in evaluation.netlist.cells[instance][1].items():
                    if master.directions[output_pin] == "output" and output not in seen:
                        seen.add(output)
                        stack.append(output)
    return found


def fanout(evaluation, nets):
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        for instance, _ in evaluation.loads.get(net, ()):
            master = evaluation.master(instance)
            if master.role not in ("logic", "buffer"):
                continue
            for pin, output in evaluation.netlist.cells[instance][1].items():
                if master.directions[pin] == "output" and output not in found:
                    found.add(output)
                    stack.append(output)
    aliases = defaultdict(list)
    for target, source in evaluation.netlist.aliases.items():
        aliases[source].append(target)
    for net in list(found) + list(nets):
        stack = [net]
        while stack:
            for target in aliases.get(stack.pop(), ()):
                if target not in found:
                    found.add(target)
                    stack.append(target)
    return found


# CUT DIFFERENCE
# A point is a register, clock gate or macro input pin, or an output port, and it changes as in
# the cone difference (eco/netlist_cone.py). Its new logic is walked back from the point. The walk
# stops at a net that the old netlist has with the same structure, or else at one that has the
# same simulated function (or its complement, behind a new inverter) and has not been refuted.
# Every such functional cut is handed to the equivalence check as an output port on both sides.
# With substitutions the old nets where the logic parts take the new function first, and the
# points are then judged and cut against the old netlist with its substitutions.
def cut_difference(old, new, structure, forced, refuted_ports, skipped_ports, screen=False, substitutions=None,
                   propose=False, trial=False, trial_points=None):
    library = structure.library
    old_sim = nc.Simulation(old)
    new_sim = nc.Simulation(new)
    base = old
    base_sim = old_sim
    base_nets, base_signatures = base_maps(old, old_sim)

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
    kinds = Counter()

    # A point whose new cone reads a new register has changed for certain. After substitutions
    # the same structure is exact, also for a point that the check named.
    def judge(point, old_net, new_net):
        if base is not old and base.value_of(old_net) == new.value_of(new_net):
            kinds["same structure"] += 1
            return False
        if point in forced:
            kinds["named by the check"] += 1
            return True
        if base is old and new_net in fresh:
            kinds["reads a new register"] += 1
            return True
        if base.value_of(old_net) == new.value_of(new_net):
            kinds["same structure"] += 1
            return False
        if base_sim.value(old_net) != new_sim.value(new_net):
            kinds["simulated"] += 1
            return True
        kinds["same values"] += 1
        return False

    def changed_points():
        found = []
        for instance in sorted(matched):
            old_pins = base.netlist.cells[instance][1]
            master = library.master(new.netlist.cells[instance][0])
            new_pins = new.netlist.cells[instance][1]
            for pin in master.inputs():
                # Clock pins keep the layout's tree, which the change leaves alone.
                if pin == "CLK" or pin.endswith("_CLK"):
                    continue
                if judge(f"{instance}/{pin}", old_pins.get(pin), new_pins.get(pin)):
                    found.append((instance, pin))
        for bit in new.netlist.port_order:
            if new.netlist.ports[bit] != "output" or any(fnmatch.fnmatchcase(bit, pattern) for pattern in skipped_ports):
                continue
            if judge(bit, base.netlist.port_nets[bit], new.netlist.port_nets[bit]):
                found.append((None, bit))
        return found

    changed = changed_points()

    # NEW LOGIC UP TO THE CUTS
    add = []
    added_cells = set()
    new_names = {}
    resolved = {}
    cuts = {}          # new root net -> (port, net of the ECO netlist, kind)
    candidates = {}    # the same for screening, with the old net itself
    refuted = Counter()
    cut_kinds = Counter()
    structural_only = False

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
        if value in base_nets:
            cut_kinds["structure"] += 1
            return base_nets[value]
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
        elif structural_only:
            pass
        elif screen:
            signature = new_sim.value(root)
            if balanced(signature) and signature in base_signatures:
                candidates[root] = (cut_port(root), base_signatures[signature], "same")
            elif balanced(signature) and signature ^ nc.MASK in base_signatures:
                candidates[root] = (cut_port(root), base_signatures[signature ^ nc.MASK], "inverse")
        else:
            signature = new_sim.value(root)
            if balanced(signature) and signature in base_signatures:
                result = base_signatures[signature]
                cuts[root] = (cut_port(root), result, "same")
            elif balanced(signature) and signature ^ nc.MASK in base_signatures:
                result = name_output(root)
                master_name, input_pin, output_pin = INVERTER
                add.append({"inst": unique(f"{nd.PREFIX}_inv_{nd.simple_name(root)}"), "master": master_name,
                            "kind": "logic", "source": instance,
                            "pins": {output_pin: result, input_pin: base_signatures[signature ^ nc.MASK]}})
                cuts[root] = (cut_port(root), result, "inverse")
        if result is None:
            result = name_output(root)
            resolved[root] = result
            if instance not in added_cells:
                added_cells.add(instance)
                add_cell(instance, unique(f"{nd.PREFIX}_{nd.simple_name(instance)}"))
        resolved[root] = result
        return result

    def add_cell(instance, cell_name, inputs=True):
        master_name, pins = new.netlist.cells[instance]
        master = library.master(master_name)
        entry = {"inst": cell_name, "master": master_name, "kind": master.role, "source": instance, "pins": {}}
        add.append(entry)
        for pin in sorted(pins, key=nd.pin_order):
            if master.directions[pin] == "output":
                entry["pins"][pin] = name_output(new.root(pins[pin]))
                resolved.setdefault(new.root(pins[pin]), entry["pins"][pin])
        if inputs:
            connect_inputs(entry)
        return entry

    def connect_inputs(entry):
        master_name, pins = new.netlist.cells[entry["source"]]
        master = library.master(master_name)
        for pin in sorted(pins, key=nd.pin_order):
            if master.directions[pin] != "output":
                entry["pins"][pin] = net_for(pins[pin])

    # The layout's copies of a clock gate go back onto their original, which the new netlist
    # pairs by name.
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

    def point_name(instance, pin):
        return pin if instance is None else f"{instance}/{pin}"

    # SUBSTITUTED NETS
    # A refuted cut names a new net whose signature an old net has, though its function differs
    # in a case that the patterns missed. That old net is taken as the old version of the new
    # one, and its loads move to the new logic. A trial of the old netlist with every substitution
    # then shows which points differ. A substitution goes when the points it reaches that differ
    # only because of it are at least as many as those it puts right, until none is left over.
    port_bits = defaultdict(list)
    for bit, net in old.netlist.port_nets.items():
        port_bits[net].append(bit)
    for target, source in old.netlist.aliases.items():
        if target in port_bits:
            port_bits[source].extend(port_bits[target])

    def logic_net(evaluation, net):
        driver = evaluation.drivers.get(net)
        return driver is not None and driver[0] not in ("port", "alias") and evaluation.role(driver[0]) == "logic"

    def propose_substitutions():
        pairs = {}
        for root in sorted(new.values):
            if not (new.is_root(root) and cut_port(root) in refuted_ports and logic_net(new, root)):
                continue
            old_net = base_signatures.get(new_sim.value(root))
            if old_net is not None and logic_net(old, old.root(old_net)):
                pairs.setdefault(old.root(old_net), root)
        return {old_net: root for old_net, root in pairs.items()
                if len(reached_points(old, old_net, port_bits)) >= SUBSTITUTION_REACH}

    def prune(pairs, before, differing):
        reach = {old_net: {point_name(*point) for point in reached_points(old, old_net, port_bits)}
                 for old_net in pairs}
        broken = set()
        for points in reach.values():
            broken |= (points & differing) - before
        right = before - differing
        dropped = {old_net for old_net, points in reach.items() if points & broken and
                   len(points & broken) >= len(points & right)}
        if broken and not dropped:
            dropped = {old_net for old_net, points in reach.items() if points & broken}
        figures = Counter({"points put right": len(right), "points broken": len(broken), "dropped": len(dropped)})
        return {old_net: root for old_net, root in pairs.items() if old_net not in dropped}, figures

    rewired = []
    substituted = []
    substitution_figures = Counter()
    if substitutions is not None:
        if propose:
            return propose_substitutions()
        substitutions = {old_net: root for old_net, root in substitutions.items()
                         if logic_net(old, old_net) and root in new.drivers}
        if trial_points is not None:
            before = {point_name(*point) for point in changed}
            substitutions, substitution_figures = prune(substitutions, before, trial_points)
        waiting = [add_cell(instance, instance, inputs=False) for instance in sorted(new_anchors - matched)]

        # The new logic of a substitution reads no net that a substitution changes, which also
        # keeps it free of loops. A trial cuts it by structure alone, so that the trial's netlist
        # holds no cut that the check has not proved.
        changing = fanout(old, substitutions)
        base_nets, base_signatures = base_maps(old, old_sim, changing | set(substitutions))
        structural_only = trial
        aliases = defaultdict(list)
        for target, source in old.netlist.aliases.items():
            aliases[source].append(target)
        for old_net, new_root in sorted(substitutions.items()):
            size = len(add)
            net = net_for(new_root)
            substituted.append({"old_net": old_net, "new_net": new_root, "net": net, "cells": len(add) - size})
            copies = [old_net]
            for copy in copies:
                copies.extend(aliases.get(copy, ()))
                for instance, pin in old.loads.get(copy, ()):
                    rewired.append({"inst": instance, "pin": pin, "net": net, "old_net": copy})
                for bit in port_bits.get(copy, ()):
                    rewired.append({"inst": None, "pin": bit, "net": net, "old_net": copy})

        # The points are judged again on the old netlist with its substitutions.
        patched = nd.apply_changes(old.netlist, {"remove": [], "add": add, "reconnect": rewired}, library)[0]
        base = nd.Evaluation(patched, structure)
        base_sim = nc.Simulation(base)
        if not trial:
            base_nets, base_signatures = base_maps(base, base_sim)
        for entry in waiting:
            connect_inputs(entry)
        if trial:
            trial_netlist = nd.apply_changes(old.netlist, {"remove": [], "add": add, "reconnect": rewired}, library)[0]
            merge_gate_copies(trial_netlist)
            substitution_figures["taken"] = len(substitutions)
            substitution_figures["added cells"] = len(add)
            return substitutions, dict(substitution_figures), trial_netlist
        before = set(changed)
        kinds.clear()
        changed = changed_points()
        substitution_figures.update({"taken": len(substitutions), "points before": len(before),
                                     "points left": len(set(changed) & before),
                                     "points more": len(set(changed) - before)})
    else:
        for instance in sorted(new_anchors - matched):
            add_cell(instance, instance)

    reconnect = []
    for instance, pin in changed:
        if instance is None:
            reconnect.append({"inst": None, "pin": pin, "net": net_for(new.netlist.port_nets[pin]),
                              "old_net": base.netlist.port_nets[pin]})
        else:
            reconnect.append({"inst": instance, "pin": pin,
                              "net": net_for(new.netlist.cells[instance][1].get(pin)),
                              "old_net": base.netlist.cells[instance][1].get(pin)})

    # A point whose new function is already an old net needs no cell, and is only reconnected. A
    # point reconnected after a substitution keeps only its last net.
    if rewired:
        last = {}
        for entry in rewired + reconnect:
            last[(entry["inst"], entry["pin"])] = entry["net"]
        reconnect = []
        for (instance, pin), net in last.items():
            original = old.netlist.port_nets[pin] if instance is None else old.netlist.cells[instance][1].get(pin)
            reconnect.append({"inst": instance, "pin": pin, "net": net, "old_net": original})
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

    # New logic that a point rebuilt after its substitution no longer reads goes again, and so
    # do moved pins of removed cells.
    if rewired:
        gone = {entry["inst"] for entry in remove}
        add[:] = [entry for entry in add if entry["kind"] == "anchor" or entry["inst"] in live_after]
        reconnect[:] = [entry for entry in reconnect if entry["inst"] is None or entry["inst"] not in gone]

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
                   "refuted_cuts_met": dict(refuted), "substitutions": dict(substitution_figures)}
        return figures, screened_old, screened_new

    # NETLISTS FOR THE PROOF
    # Each functional cut is an output port on both sides.
    proof = nd.apply_changes(old.netlist, changes, library)[0]
    merged = merge_gate_copies(proof)
    plain = nd.apply_changes(proof, {"remove": [], "add": [], "reconnect": []}, library)[0]
    reference = nd.apply_changes(new.netlist, {"remove": [], "add": [], "reconnect": []}, library)[0]
    for root, (port, net, _) in sorted(cuts.items()):
        for netlist, driven in ((proof, net), (reference, root)):
            netlist.ports[port] = "output"
            netlist.port_order.append(port)
            netlist.port_nets[port] = driven

    changes["substituted"] = substituted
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
        "substitutions": dict(substitution_figures),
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
    parser.add_argument("--substitutions", help="old nets that take a new net's function, one pair a line")
    parser.add_argument("--propose-out", help="write the substitutions that the refuted cuts give")
    parser.add_argument("--trial-out", help="write the old netlist with its substitutions and the new registers")
    parser.add_argument("--trial-points", help="points that differed in the last trial")
    parser.add_argument("--skip-port", action="append", default=[],
                        help="output ports that the layout drives otherwise (scan outputs)")
    arguments = parser.parse_args()
    outputs = (arguments.out, arguments.list_out, arguments.netlist_out, arguments.proof_out,
               arguments.reference_out, arguments.plain_out)
    if bool(arguments.screen_old) != bool(arguments.screen_new):
        parser.error("--screen-old and --screen-new go together")
    if arguments.trial_out and not arguments.substitutions:
        parser.error("--trial-out needs --substitutions")
    if not arguments.screen_old and not arguments.propose_out and not arguments.trial_out and not all(outputs):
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
        substitutions = None
        if arguments.substitutions:
            substitutions = read_substitutions(arguments.substitutions)
        if arguments.propose_out:
            pairs = cut_difference(old, new, structure, forced, refuted, arguments.skip_port, substitutions={},
                                   propose=True)
            write_substitutions(pairs, arguments.propose_out)
            print(f"netlist_cut: {len(pairs)} substitutions from {len(refuted)} refuted cuts")
            return 0
        if arguments.trial_out:
            trial_points = None
            if arguments.trial_points:
                trial_points = {line.strip() for line in open(arguments.trial_points) if line.strip()}
            pairs, figures, netlist = cut_difference(old, new, structure, forced, refuted, arguments.skip_port,
                                                     substitutions=substitutions, trial=True, trial_points=trial_points)
            write_substitutions(pairs, arguments.substitutions)
            nd.write_verilog(netlist, library, arguments.trial_out)
            print(f"netlist_cut: trial {figures}")
            return 0
        if arguments.screen_old:
            figures, screened_old, screened_new = cut_difference(old, new, structure, forced, refuted,
                                                                 arguments.skip_port, screen=True,
                                                                 substitutions=substitutions)
            nd.write_verilog(screened_old, library, arguments.screen_old)
            nd.write_verilog(screened_new, library, arguments.screen_new)
            print(f"netlist_cut: screen {figures['changed_points']} changed points, candidates {figures['candidates']}, "
                  f"{sum(figures['refuted_cuts_met'].values())} refuted nets met")
            if substitutions is not None:
                print(f"netlist_cut: substitutions {figures['substitutions']}")
            print(f"netlist_cut: PASS in {time.time() - start:.0f} s")
            return 0
        changes, proof, reference, plain = cut_difference(old, new, structure, forced, refuted, arguments.skip_port,
                                                          substitutions=substitutions)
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
    if substitutions is not None:
        print(f"netlist_cut: substitutions {figures['substitutions']}")
    print(f"netlist_cut: {figures['new_registers']} new registers, {figures['reconnected_pins']} pins reconnected")
    print(f"netlist_cut: PASS in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
