#!/usr/bin/env python3
"""Split the sign-off power of a routed netlist by unit and by cause.

Reads the final netlist, the sign-off run's per-instance power (power/instances.tsv) and the
activity that it was computed with (activity/activity.tcl), and prints the tables of the power
record. Any line that it cannot read stops it with an error.
"""

import collections
import os
import re
import sys

NETLIST = os.environ["NETLIST"]
INSTANCES = os.environ["INSTANCES"]
ACTIVITY = os.environ["ACTIVITY"]
GATE_ROWS = int(os.environ.get("GATE_ROWS", "40"))
CLOCK_ROOTS = ("clk", "axi_clk")


def fail(message):
    print(f"power_split: FAIL, {message}")
    sys.exit(1)


# NETLIST
def bare(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    statements = body.split(";")
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
    for statement in statements:
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "assign", "endmodule")):
            continue
        match = pattern.match(statement)
        if not match:
            fail(f"unread netlist statement: {statement[:120]}")
        cell, name, connections = match.group(1), bare(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            value = value.strip()
            if value.startswith("{"):
                bits = [bare(item) for item in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif value:
                pins[pin] = bare(value)
        cells[name] = (cell, pins)
    if not cells:
        fail("no cells in the netlist")
    return cells


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        if not line.startswith("set "):
            continue
        match = pattern.match(line.strip())
        if not match:
            fail(f"unread activity line: {line[:120]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unread instance line: {line[:120]}")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


cells = read_netlist(NETLIST)
activity = read_activity(ACTIVITY)
power = read_instances(INSTANCES)
missing = [name for name in cells if name not in power]
if missing:
    fail(f"{len(missing)} netlist cells have no power, first {missing[0]}")

frequency = activity["clk"][0] / 2.0
cycles_note = f"core clock {frequency / 1e6:.2f} MHz"


def rate(pin_name):
    """Transitions a second of a pin, or None when the run gave it no activity."""
    entry = activity.get(pin_name)
    return None if entry is None else entry[0]


# CELL KINDS
def kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "sram"
    if "sdfr" in cell or "dfrbp" in cell or "dllrq" in cell or "dlhq" in cell:
        return "flop"
    if "slgcp" in cell or "lgcp" in cell:
        return "clock_gate"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tiel", "sg13g2_tieh")):
        return "other"
    if "dlygate" in cell:
        return "delay"
    return "logic"


OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "Q_N"}

drivers = {}
loads = collections.defaultdict(list)
for name, (cell, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))

# CLOCK NETWORK
# Walk from each clock port through buffers, inverters and clock gates. Each cell on the way gets
# its level (cells from the port) and the gate above it, if any.
clock_cell = {}
sink_source = {}
queue = collections.deque((root, 0, root) for root in CLOCK_ROOTS)
seen_nets = set()
while queue:
    net, level, source = queue.popleft()
    if net in seen_nets:
        continue
    seen_nets.add(net)
    for name, pin in loads[net]:
        cell, pins = cells[name]
        cell_kind = kind(cell)
        if cell_kind == "clock_gate" and pin == "CLK":
            clock_cell[name] = (level + 1, source)
            queue.append((pins["GCLK"], level + 1, name))
        elif cell_kind in ("flop", "sram") and ("CLK" in pin):
            sink_source[(name, pin)] = source
        elif cell_kind == "logic" and cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_clkbuf", "sg13g2_clkinv")):
            clock_cell[name] = (level + 1, source)
            out = pins.get("X", pins.get("Y"))
            queue.append((out, level + 1, source))
        elif cell_kind == "other":
            continue
        else:
            fail(f"clock net {net} reaches {cell} {name}.{pin}")


# UNITS
def unit_of_name(name):
    parts = name.split(".")
    if parts[0].startswith("u_link") and len(parts) > 2 and parts[1] in ("u_tx", "u_rx"):
        return f"{parts[0]}.{parts[1]}"
    if parts[0] == "u_reseq" and len(parts) > 2 and parts[1].startswith("g_assembler"):
        return "u_reseq.g_assembler"
    if parts[0] == "u_reseq" and len(parts) > 2 and parts[1].startswith("u_"):
        return f"u_reseq.{re.sub(r'[0-9]+$', 'N', parts[1])}"
    if parts[0].startswith("u_") and len(parts) > 1:
        return parts[0]
    return None


unit_cache = {}


def unit_of(name):
    """A cell's unit: its own hierarchical name, else its output net's, else that of its loads."""
    if name in unit_cache:
        return unit_cache[name]
    unit_cache[name] = "top"
    found = unit_of_name(name)
    if found is None:
        cell, pins = cells[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                found = unit_of_name(net)
                if found is None:
                    counts = collections.Counter(unit_of(load) for load, _ in loads[net][:8])
                    found = counts.most_common(1)[0][0] if counts else None
                break
    unit_cache[name] = found or "top"
    return unit_cache[name]


sys.setrecursionlimit(100000)

# POWER BY UNIT AND CLASS
classes = ("flops", "clock gates", "clock buffers", "logic", "delay cells", "SRAMs", "other")
table = collections.defaultdict(lambda: collections.Counter())
total = collections.Counter()
for name, (cell, pins) in cells.items():
    cell_kind = kind(cell)
    if name in clock_cell and cell_kind == "logic":
        group = "clock buffers"
    else:
        group = {"flop": "flops", "clock_gate": "clock gates", "logic": "logic", "delay": "delay cells",
                 "sram": "SRAMs", "other": "other"}[cell_kind]
    unit = unit_of(name)
    if group == "clock buffers":
        level, source = clock_cell[name]
        unit = unit_of(source) if source not in CLOCK_ROOTS else f"tree of {source}"
    table[unit][group] += power[name][4]
    total[group] += power[name][4]

print(f"power_split: {len(cells)} cells, {cycles_note}, total {sum(total.values()) * 1e3:.2f} mW")
print()
print("TABLE units (mW)")
print("unit\t" + "\t".join(classes) + "\ttotal")
for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
    row = table[unit]
    print(unit + "\t" + "\t".join(f"{row[group] * 1e3:.3f}" for group in classes) + f"\t{sum(row.values()) * 1e3:.3f}")
print("total\t" + "\t".join(f"{total[group] * 1e3:.3f}" for group in classes) + f"\t{sum(total.values()) * 1e3:.3f}")
print()

# FLOPS: CLOCKED AGAINST CHANGED
# A flop is clocked on the cycles when its clock pin rises, and changes on the cycles when Q
# toggles. Its internal power is fitted over all flops of one cell as a sum of a part for each
# clocked cycle, a part for each change and a part for each toggle of D and of the scan input.
flops = []
for name, (cell, pins) in cells.items():
    if kind(cell) != "flop":
        continue
    clock_rate = rate(f"{name}.CLK")
    q_rate = rate(f"{name}.Q")
    if clock_rate is None or q_rate is None:
        fail(f"no activity on {name}")
    source = sink_source.get((name, "CLK"))
    if source is None:
        fail(f"{name} is not on a clock tree")
    clocked = clock_rate / 2.0 / frequency
    changed = q_rate / frequency
    d_toggles = (rate(f"{name}.D") or 0.0) / frequency
    scan_toggles = (rate(f"{name}.SCD") or 0.0) / frequency
    flops.append((name, cell, source, clocked, min(changed, clocked), power[name][1], power[name][4],
                  d_toggles, scan_toggles))

import numpy

energy = {}
input_energy = {}
for cell in sorted({flop[1] for flop in flops}):
    rows = [flop for flop in flops if flop[1] == cell]
    if len(rows) < 20:
        energy[cell] = None
        continue
    matrix = numpy.array([[flop[3], flop[4], flop[7], flop[8], 1.0] for flop in rows])
    target = numpy.array([flop[5] for flop in rows])
    solution = numpy.linalg.lstsq(matrix, target, rcond=None)[0]
    fitted = matrix @ solution
    spread = 1.0 - ((target - fitted) ** 2).sum() / ((target - target.mean()) ** 2).sum()
    energy[cell] = solution[0]
    input_energy[cell] = solution[2]
    print(f"fit {cell}: {solution[0] * 1e6:.3f} uW a clocked cycle a cycle, {solution[1] * 1e6:.3f} uW a change, "
          f"{solution[2] * 1e6:.3f} uW a D toggle, {solution[3] * 1e6:.3f} uW a scan input toggle "
          f"(per cycle each), {solution[4] * 1e6:.3f} uW fixed; {len(rows)} flops, r2 {spread:.3f}")
fallback = max(value for value in energy.values() if value is not None)
for cell in energy:
    if energy[cell] is None:
        energy[cell] = fallback
        input_energy[cell] = max(value for value in input_energy.values())
print()


def d_power(flop):
    """Internal power of D toggles."""
    return input_energy[flop[1]] * flop[7]


def waste(flop):
    """Clock power spent on cycles in which the flop holds its value."""
    return energy[flop[1]] * max(flop[3] - flop[4], 0.0)


print("TABLE flops by unit (clocked and changed are shares of core cycles, means over the flops)")
print("unit\tflops\tungated\tpower mW\tclocked\tchanged\tclocked while holding mW\tD toggles mW")
by_unit = collections.defaultdict(list)
for flop in flops:
    by_unit[unit_of(flop[0])].append(flop)
for unit in sorted(by_unit, key=lambda unit: -sum(waste(flop) for flop in by_unit[unit])):
    rows = by_unit[unit]
    ungated = sum(1 for flop in rows if flop[2] in CLOCK_ROOTS)
    print(f"{unit}\t{len(rows)}\t{ungated}\t{sum(flop[6] for flop in rows) * 1e3:.3f}\t"
          f"{numpy.mean([flop[3] for flop in rows]):.3f}\t{numpy.mean([flop[4] for flop in rows]):.3f}\t"
          f"{sum(waste(flop) for flop in rows) * 1e3:.3f}\t{sum(d_power(flop) for flop in rows) * 1e3:.3f}")
print(f"all\t{len(flops)}\t{sum(1 for flop in flops if flop[2] in CLOCK_ROOTS)}\t"
      f"{sum(flop[6] for flop in flops) * 1e3:.3f}\t{numpy.mean([flop[3] for flop in flops]):.3f}\t"
      f"{numpy.mean([flop[4] for flop in flops]):.3f}\t{sum(waste(flop) for flop in flops) * 1e3:.3f}\t"
      f"{sum(d_power(flop) for flop in flops) * 1e3:.3f}")
print()


# REGISTER GROUPS
# Flops are grouped by register name (bit and generate indices replaced by N).
def register_of(name):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"\[[0-9]+\]", "[N]", name)
    return re.sub(r"[0-9]+", "N", name)


print(f"TABLE registers by clock held power (first {GATE_ROWS})")
print("register\tflops\tclock\tclocked\tchanged\tmax changed\tpower mW\tclocked while holding mW")
by_register = collections.defaultdict(list)
for flop in flops:
    by_register[register_of(flop[0])].append(flop)
for register in sorted(by_register, key=lambda key: -sum(waste(flop) for flop in by_register[key]))[:GATE_ROWS]:
    rows = by_register[register]
    sources = {flop[2] for flop in rows}
    clock = "free" if sources <= set(CLOCK_ROOTS) else ("gated" if not sources & set(CLOCK_ROOTS) else "mixed")
    print(f"{register}\t{len(rows)}\t{clock}\t{numpy.mean([flop[3] for flop in rows]):.3f}\t"
          f"{numpy.mean([flop[4] for flop in rows]):.3f}\t{max(flop[4] for flop in rows):.3f}\t"
          f"{sum(flop[6] for flop in rows) * 1e3:.3f}\t{sum(waste(flop) for flop in rows) * 1e3:.3f}")
print()

# CLOCK GATES
# The enable's duty is the GATE pin's share of time high; the gated clock's share is its clock
# rises against the core clock's.
print(f"TABLE clock gates by clock held power of their flops (first {GATE_ROWS}, gates grouped by name)")
print("gate\tgates\tflops\tenable duty\tclock share\tflops changed mean\tflops changed max\tgate and tree mW\tflops mW\tclocked while holding mW")
gate_flops = collections.defaultdict(list)
for flop in flops:
    gate_flops[flop[2]].append(flop)
tree_power = collections.Counter()
for name, (level, source) in clock_cell.items():
    tree_power[source] += power[name][4]
gate_groups = collections.defaultdict(list)
for name, (cell, pins) in cells.items():
    if kind(cell) == "clock_gate":
        gate_groups[register_of(name)].append(name)
for group in sorted(gate_groups, key=lambda key: -sum(waste(flop) for gate in gate_groups[key] for flop in gate_flops[gate]))[:GATE_ROWS]:
    gates = gate_groups[group]
    members = [flop for gate in gates for flop in gate_flops[gate]]
    duty = numpy.mean([activity.get(f"{gate}.GATE", (0, 0))[1] for gate in gates])
    share = numpy.mean([(rate(f"{gate}.GCLK") or 0) / 2.0 / frequency for gate in gates])
    changed = [flop[4] for flop in members] or [0.0]
    own = sum(power[gate][4] + tree_power[gate] for gate in gates)
    print(f"{group}\t{len(gates)}\t{len(members)}\t{duty:.3f}\t{share:.3f}\t{numpy.mean(changed):.3f}\t"
          f"{max(changed):.3f}\t{own * 1e3:.3f}\t{sum(flop[6] for flop in members) * 1e3:.3f}\t"
          f"{sum(waste(flop) for flop in members) * 1e3:.3f}")
print()

# CLOCK TREE BY LEVEL AND BRANCH
print("TABLE clock buffers by level (cells from the port; a gate counts as a level)")
print("level\tbuffers\tgates\tpower mW\tmean clock share")
levels = collections.defaultdict(list)
for name, (level, source) in clock_cell.items():
    levels[level].append(name)
for level in sorted(levels):
    names = levels[level]
    buffers = [name for name in names if kind(cells[name][0]) == "logic"]
    gates = [name for name in names if kind(cells[name][0]) == "clock_gate"]
    shares = []
    for name in buffers:
        cell, pins = cells[name]
        out = "X" if "X" in pins else "Y"
        shares.append((rate(f"{name}.{out}") or 0) / 2.0 / frequency)
    print(f"{level}\t{len(buffers)}\t{len(gates)}\t{sum(power[name][4] for name in names) * 1e3:.3f}\t"
          f"{numpy.mean(shares) if shares else 0:.3f}")
print()
print("TABLE clock buffers by branch (below a port: the tree that feeds gates and free flops; below a gate: that gate's unit)")
print("branch\tbuffers\tpower mW\tmean clock share")
branches = collections.defaultdict(list)
for name, (level, source) in clock_cell.items():
    if kind(cells[name][0]) != "logic":
        continue
    branch = f"tree of {source}" if source in CLOCK_ROOTS else f"behind gates of {unit_of(source)}"
    branches[branch].append(name)
for branch in sorted(branches, key=lambda key: -sum(power[name][4] for name in branches[key])):
    names = branches[branch]
    shares = []
    for name in names:
        cell, pins = cells[name]
        out = "X" if "X" in pins else "Y"
        shares.append((rate(f"{name}.{out}") or 0) / 2.0 / frequency)
    print(f"{branch}\t{len(names)}\t{sum(power[name][4] for name in names) * 1e3:.3f}\t{numpy.mean(shares):.3f}")
print()

# SRAMS
print("TABLE SRAM ports (duty is the share of time high; accesses a cycle are the duty of MEN)")
print("macro\tport\tMEN\tWEN\tREN\tDIN toggles a cycle\tpower mW")
for name, (cell, pins) in sorted(cells.items()):
    if kind(cell) != "sram":
        continue
    ports = ("A", "B") if "B_CLK" in pins else ("A",)
    for index, port in enumerate(ports):
        duty = [activity.get(f"{name}.{port}_{pin}", (0, 0))[1] for pin in ("MEN", "WEN", "REN")]
        din = sum(rate(f"{name}.{pin}") or 0 for pin in pins if pin.startswith(f"{port}_DIN[")) / frequency
        share = f"{power[name][4] * 1e3:.3f}" if index == 0 else ""
        print(f"{name}\t{port}\t{duty[0]:.3f}\t{duty[1]:.3f}\t{duty[2]:.3f}\t{din:.2f}\t{share}")
print()
print("power_split: PASS")
