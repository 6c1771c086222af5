import argparse
import fnmatch
import json
import random
import sys
import time
from collections import Counter

import netlist_diff as nd

# The cones of the new logic can be deep, and they are walked by recursion.
sys.setrecursionlimit(1000000)
WIDTH = 1024
MASK = (1 << WIDTH) - 1


# SIMULATION
# Both netlists are simulated on the same random values of their shared leaves (ports and
# register outputs by name), WIDTH patterns at once.
def evaluate_bits(node, inputs):
    kind = node[0]
    if kind == "pin":
        return inputs[node[1]]
    if kind == "constant":
        return MASK if node[1] else 0
    if kind == "not":
        return ~evaluate_bits(node[1], inputs) & MASK
    values = [evaluate_bits(term, inputs) for term in node[1]]
    result = values[0]
    for value in values[1:]:
        if kind == "and":
            result &= value
        elif kind == "or":
            result |= value
        else:
            result ^= value
    return result


class Simulation:
    def __init__(self, evaluation):
        self.evaluation = evaluation
        self.netlist = evaluation.netlist
        self.values = {}
        self.trees = {}

    def leaf(self, key):
        return random.Random(repr(key)).getrandbits(WIDTH)

    def tree(self, master, pin):
        key = (master.name, pin)
        if key not in self.trees:
            self.trees[key] = nd.compile_function(master.functions[pin])
        return self.trees[key]

    def value(self, net):
        if net is None:
            return 0
        if net in nd.CONSTANTS.values():
            return MASK if net.endswith("1") else 0
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            if expanded:
                self.values[current] = self.compute(current)
                continue
            stack.append((current, True))
            for child in self.evaluation.inputs(current):
                if child not in self.values and child not in nd.CONSTANTS.values():
                    stack.append((child, False))
        return self.values[net]

    def compute(self, net):
        driver = self.evaluation.drivers.get(net)
        if driver is None:
            return 0
        if driver[0] == "port":
            return self.leaf(("port", driver[1]))
        if driver[0] == "alias":
            return self.value(driver[1])
        instance, pin = driver
        master = self.evaluation.master(instance)
        pins = self.netlist.cells[instance][1]
        if master.role == "anchor":
            return self.leaf(("anchor", instance, pin))
        if master.role == "tie":
            return MASK if nd.CONSTANTS[master.functions[pin]].endswith("1") else 0
        if master.role == "buffer":
            return self.value(pins.get(master.inputs()[0]))
        inputs = {name: self.value(pins.get(name)) for name in master.inputs()}
        return evaluate_bits(self.tree(master, pin), inputs)


def unit(name):
    return name.split(".")[0] if "." in name else "top"


# CONE DIFFERENCE
# A point is a register, clock gate or macro input pin, or an output port. A point changes when
# its structure differs and simulation shows another value, or when the equivalence check of an
# earlier round named it. Each changed point takes the cone of the new netlist, built from new
# cells down to the nets whose structure the old netlist already has. The old cells that then
# reach no point are removed.
def cone_difference(old, new, structure, forced, skipped_ports):
    library = structure.library
    old_sim = Simulation(old)
    new_sim = Simulation(new)

    old_nets = {}
    for net, value in old.values.items():
        if value not in old_nets or (old.is_root(net) and not old.is_root(old_nets[value])):
            old_nets[value] = net

    # An input port of the layout feeds its logic through a port buffer, and new cells read the
    # buffer's output in the same way.
    for bit, direction in old.netlist.ports.items():
        if direction != "input":
            continue
        for instance, _ in old.loads.get(bit, ()):
            master = old.master(instance)
            if master.role == "buffer":
                output = old.netlist.cells[instance][1].get(master.outputs()[0])
                if output is not None:
                    old_nets[old.value_of(bit)] = output
                    break

    def anchors(evaluation):
        return {name for name, (master, _) in evaluation.netlist.cells.items()
                if library.master(master).role == "anchor"}

    old_anchors = anchors(old)
    new_anchors = anchors(new)
    # The layout adds clock gates of its own (a copy of a gate beside each SRAM it feeds), which
    # stay as they are. A register that only the old netlist has would be removed by the change.
    for name in sorted(old_anchors - new_anchors):
        if not nd.CLOCK_GATE.match(old.netlist.cells[name][0]):
            raise nd.Failure(f"register {name} is removed by the change")
    matched = old_anchors & new_anchors
    taken = set(old.netlist.cells) | old.netlist.net_names | set(old.drivers)

    def unique(name):
        candidate = name
        number = 1
        while candidate in taken:
            candidate = f"{name}_{number}"
            number += 1
        taken.add(candidate)
        return candidate

    # CHANGED POINTS
    # A point whose new cone reads a new register has changed for certain.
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
    for instance in sorted(matched):
        old_pins = old.netlist.cells[instance][1]
        master = library.master(new.netlist.cells[instance][0])
        new_pins = new.netlist.cells[instance][1]
        for pin in master.inputs():
            # Clock pins keep the layout's tree, which the change leaves alone.
            if pin == "CLK" or pin.endswith("_CLK"):
                continue
            if f"{instance}/{pin}" in forced:
                changed.append((instance, pin))
                kinds["named by the check"] += 1
            elif new_pins.get(pin) in fresh:
                changed.append((instance, pin))
                kinds["reads a new register"] += 1
            elif old.value_of(old_pins.get(pin)) == new.value_of(new_pins.get(pin)):
                kinds["same structure"] += 1
            elif old_sim.value(old_pins.get(pin)) != new_sim.value(new_pins.get(pin)):
                changed.append((instance, pin))
                kinds["simulated"] += 1
            else:
                kinds["same values"] += 1
    for bit in new.netlist.port_order:
        if new.netlist.ports[bit] != "output" or any(fnmatch.fnmatchcase(bit, pattern) for pattern in skipped_ports):
            continue
        old_net = old.netlist.port_nets[bit]
        new_net = new.netlist.port_nets[bit]
        if bit in forced:
            changed.append((None, bit))
            kinds["named by the check"] += 1
        elif new_net in fresh:
            changed.append((None, bit))
            kinds["reads a new register"] += 1
        elif old.value_of(old_net) == new.value_of(new_net):
            kinds["same structure"] += 1
        elif old_sim.value(old_net) != new_sim.value(new_net):
            changed.append((None, bit))
            kinds["simulated"] += 1
        else:
            kinds["same values"] += 1

    # NEW CONES
    add = []
    added_cells = set()
    new_names = {}

    def name_output(root):
        if root not in new_names:
            new_names[root] = unique(f"{nd.PREFIX}_{nd.simple_name(root)}")
        return new_names[root]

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
            return old_nets[value]
        root = new.root(net)
        driver = new.drivers.get(root)
        if driver is None or driver[0] in ("port", "alias"):
            raise nd.Failure(f"{root} has no logic driver and no match in the old netlist")
        name = name_output(root)
        instance = driver[0]
        if new.role(instance) != "anchor" and instance not in added_cells:
            added_cells.add(instance)
            add_cell(instance, unique(f"{nd.PREFIX}_{nd.simple_name(instance)}"))
        return name

    def add_cell(instance, cell_name):
        master_name, pins = new.netlist.cells[instance]
        master = library.master(master_name)
        entry = {"inst": cell_name, "master": master_name, "kind": master.role, "source": instance, "pins": {}}
        add.append(entry)
        for pin in sorted(pins, key=nd.pin_order):
            if master.directions[pin] == "output":
                entry["pins"][pin] = name_output(new.root(pins[pin]))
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

    # DEAD CONES
    # Only cells that reached a point before the change and reach none after it go. Cells that
    # fed nothing but antenna diodes in the layout already stay as they are.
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

    # NETLIST FOR THE PROOF
    # The layout's copies of a clock gate have the inputs of their original, so the proof takes
    # each copy's flops back onto the original gate, which the patched synthesis pairs by name.
    proof = nd.apply_changes(old.netlist, changes, library)[0]
    originals = sorted(new_anchors, key=len, reverse=True)
    merged = 0
    for name in sorted(old_anchors - new_anchors):
        original = next((candidate for candidate in originals if name.startswith(candidate + "_")), None)
        if original is None:
            raise nd.Failure(f"clock gate {name} of the layout has no original in the patched synthesis")
        copy_master = library.master(proof.cells[name][0])
        copy_outputs = {pin: net for pin, net in proof.cells[name][1].items() if copy_master.directions[pin] == "output"}
        original_pins = proof.cells[original][1]
        renamed = {net: original_pins[pin] for pin, net in copy_outputs.items()}
        del proof.cells[name]
        for _, pins in proof.cells.values():
            for pin, net in pins.items():
                if net in renamed:
                    pins[pin] = renamed[net]
        merged += 1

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
        "gate_copies_merged_for_the_proof": merged,
    }
    return changes, proof


def main():
    parser = argparse.ArgumentParser(description="Cone difference of two flat gate-level netlists for a functional ECO.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--points", help="points that the equivalence check found changed, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--proof-out", help="the ECO netlist with the layout's clock-gate copies merged")
    parser.add_argument("--skip-port", action="append", default=[],
                        help="output ports that the layout drives otherwise (scan outputs)")
    arguments = parser.parse_args()
    start = time.time()
    try:
        library = nd.Library(arguments.liberty)
        structure = nd.Structure(library, True)
        old = nd.Evaluation(nd.parse_verilog(arguments.old, library), structure)
        new = nd.Evaluation(nd.parse_verilog(arguments.new, library), structure)
        forced = set()
        if arguments.points:
            forced = {line.strip() for line in open(arguments.points) if line.strip()}
        changes, proof = cone_difference(old, new, structure, forced, arguments.skip_port)
        with open(arguments.out, "w") as stream:
            json.dump(changes, stream, indent=1)
            stream.write("\n")
        patched, problems = nd.apply_changes(old.netlist, changes, library)
        if problems:
            raise nd.Failure("; ".join(problems[:5]))
        nd.write_verilog(patched, library, arguments.netlist_out)
        if arguments.proof_out:
            nd.write_verilog(proof, library, arguments.proof_out)
    except nd.Failure as failure:
        print(f"netlist_cone: FAIL, {failure}")
        return 1
    figures = changes["figures"]
    print(f"netlist_cone: {figures['changed_points']} changed points {figures['points_by_unit']}")
    print(f"netlist_cone: add {figures['added_cells']} cells {figures['added_by_unit']}")
    print(f"netlist_cone: remove {figures['removed_cells']} cells {figures['removed_by_unit']}")
    print(f"netlist_cone: {figures['new_registers']} new registers, {figures['reconnected_pins']} pins reconnected")
    print(f"netlist_cone: PASS in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
