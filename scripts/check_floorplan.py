import os
import re
import sys

import odb

# TARGETS
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 1.3
ASPECT_TOLERANCE = 0.01
MACRO_COUNT = 10
HALO_UM = 20.0
CHAINS = 16
CORE_CHAINS = 15
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
CLOCK_PINS = ("clk", "axi_clk")
CLOCK_PIN_LAYER = "Metal4"
CLOCK_PIN_SPREAD = 0.05   # share of the die width around the middle of the south edge
RESET_PORTS = ("rst_n", "axi_rst_n")

LEGALIZED = os.environ.get("LEGALIZED") == "1"   # the starting utilization is judged before repair only
START_DEF = os.environ.get("START_DEF", "")       # floorplan of RTL freeze, for a later release's netlist

failures = []


def fail(message):
    failures.append(message)
    print("check_floorplan: FAIL " + message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


# DESIGN
db = odb.dbDatabase.create()
for lef in os.environ["LEFS"].split():
    odb.read_lef(db, lef)
odb.read_def(db.getTech(), os.environ["DEF"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
layer_number = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
                if layer.getType() == "ROUTING"}


def um(value):
    return value / dbu


# OUTLINE AND UTILIZATION
ratio = die.dx() / die.dy()
if abs(ratio - ASPECT_RATIO) > ASPECT_TOLERANCE * ASPECT_RATIO:
    fail(f"die is {ratio:.3f}:1, target {ASPECT_RATIO}:1")
core_area = core.dx() * core.dy()
cell_area = 0
macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    cell_area += master.getWidth() * master.getHeight()
    if master.isBlock():
        macros.append(inst)
    else:
        cells.append(inst)
utilization = 100.0 * cell_area / core_area
judged = utilization

# The starting utilization is fixed at RTL freeze with the outline. A later release built in the
# same core is judged on that start, and its own figure is reported.
if START_DEF:
    start_db = odb.dbDatabase.create()
    for lef in os.environ["LEFS"].split():
        odb.read_lef(start_db, lef)
    odb.read_def(start_db.getTech(), START_DEF)
    start_block = start_db.getChip().getBlock()
    start_core = start_block.getCoreArea()
    if (start_core.dx(), start_core.dy()) != (core.dx(), core.dy()):
        fail("core differs from the floorplan of RTL freeze")
    start_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                     for inst in start_block.getInsts())
    judged = 100.0 * start_area / (start_core.dx() * start_core.dy())
    print(f"check_floorplan: utilization at RTL freeze {judged:.2f} %, this netlist {utilization:.2f} %")
if not LEGALIZED and abs(judged - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
    fail(f"utilization {judged:.2f} %, target {UTILIZATION_PCT} %")
print(f"check_floorplan: die {um(die.dx()):.1f} x {um(die.dy()):.1f} um ({ratio:.3f}:1), "
      f"core {um(core.dx()):.1f} x {um(core.dy()):.1f} um, utilization {utilization:.2f} %")

# MACROS
# Orientation keeps the supply pins upright, halos keep cells and other macros away, and the
# signal pins (bottom edge in R0, top edge in MX) face a channel rather than a neighbour.
if len(macros) != MACRO_COUNT:
    fail(f"{len(macros)} macros, expected {MACRO_COUNT}")
halo = round(HALO_UM * dbu)
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        fail(f"{name} is turned to {orient}")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"{name} leaves the core")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"{name} is {inst.getPlacementStatus()}")
    box_halo = inst.getHalo()
    if box_halo is None or min(box_halo.xMin(), box_halo.yMin(), box_halo.xMax(), box_halo.yMax()) < halo:
        fail(f"{name} has a halo under {HALO_UM} um")
    pins_down = orient in ("R0", "MY")
    for other in macros:
        if other is inst:
            continue
        other_box = other.getBBox()
        dx = max(other_box.xMin() - box.xMax(), box.xMin() - other_box.xMax(), 0)
        dy = max(other_box.yMin() - box.yMax(), box.yMin() - other_box.yMax(), 0)
        if max(dx, dy) < halo:
            fail(f"{name} is {um(max(dx, dy)):.1f} um from {other.getName()}")
        facing = other_box.yMax() <= box.yMin() if pins_down else other_box.yMin() >= box.yMax()
        if facing and dx == 0 and dy < 2 * halo:
            fail(f"pins of {name} face {other.getName()} at {um(dy):.1f} um")
    for row in block.getRows():
        row_box = row.getBBox()
        if (row_box.xMax() > box.xMin() - halo and row_box.xMin() < box.xMax() + halo and
                row_box.yMax() > box.yMin() - halo and row_box.yMin() < box.yMax() + halo):
            fail(f"row {row.getName()} reaches into the halo of {name}")
            break
    # Global placement may still overlap a halo a little; legalized cells may not.
    for cell in cells if LEGALIZED else []:
        cell_box = cell.getBBox()
        if (cell_box.xMax() > box.xMin() - halo and cell_box.xMin() < box.xMax() + halo and
                cell_box.yMax() > box.yMin() - halo and cell_box.yMin() < box.yMax() + halo):
            fail(f"{cell.getName()} is inside the halo of {name}")
            break
    print(f"check_floorplan: {name} {orient} at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f})")

# PINS
def pin_boxes(bterm):
    return [box for pin in bterm.getBPins() for box in pin.getBoxes()]


def edge(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


link_spans = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = pin_boxes(bterm)
    if not boxes:
        fail(f"port {name} has no pin")
        continue
    box = boxes[0]
    side = edge(box)
    layer = box.getTechLayer().getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        for supply_box in boxes:
            if supply_box.getTechLayer().getName() != SUPPLY_PIN_LAYER:
                fail(f"supply pin {name} on {supply_box.getTechLayer().getName()}")
        continue
    if layer_number.get(layer, 99) > layer_number[TOP_SIGNAL_LAYER]:
        fail(f"port {name} on {layer}")
    match = re.match(r"link(\d)_", name)
    if match:
        expected = "west"
        lane = int(match.group(1))
        low, high = link_spans.get(lane, (box.yMin(), box.yMax()))
        link_spans[lane] = (min(low, box.yMin()), max(high, box.yMax()))
    elif name.startswith("fabric_"):
        expected = "east"
    else:
        expected = "south"
    if side != expected:
        fail(f"port {name} on the {side} edge, expected {expected}")
    if name in CLOCK_PINS:
        middle = (die.xMin() + die.xMax()) / 2
        if layer != CLOCK_PIN_LAYER or abs((box.xMin() + box.xMax()) / 2 - middle) > CLOCK_PIN_SPREAD * die.dx():
            fail(f"clock pin {name} on {layer} at x {um(box.xMin()):.1f} um, not mid-south on {CLOCK_PIN_LAYER}")
# Lane order from the north, each link's ports in one band of their own.
for lane in range(3):
    if lane in link_spans and lane + 1 in link_spans and link_spans[lane][0] <= link_spans[lane + 1][1]:
        fail(f"link {lane} pins are not all north of link {lane + 1}")
if sorted(link_spans) != [0, 1, 2, 3]:
    fail(f"links with pins: {sorted(link_spans)}")

# SCAN
def driver_inst(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def through_buffers(net, limit=64):
    # the port or the first driver that is no buffer or inverter
    for _ in range(limit):
        if net is None:
            return None
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        inst = driver_inst(net)
        if inst is None:
            return None
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_(buf|inv)_", master) or master.startswith("sg13g2_slgcp"):
            source = inst.findITerm("A") or inst.findITerm("CLK")
            net = source.getNet() if source else None
            continue
        return inst
    return None


def is_scan_flop(inst):
    return inst.findITerm("SCD") is not None


def first_stage(inst):
    return through_buffers(inst.findITerm("D").getNet()) in RESET_PORTS


def next_flops(net, seen):
    # follow a chain net through buffers to the scan inputs it feeds
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SCD" and is_scan_flop(inst):
            found.append(inst)
        elif re.match(r"sg13g2_buf_", inst.getMaster().getName()) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = inst.findITerm("X")
            if output.getNet() is not None:
                found += next_flops(output.getNet(), seen)
    return found


def reaches_port(net, port, seen):
    if net is None:
        return False
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isOutputSignal() and re.match(r"sg13g2_buf_", inst.getMaster().getName()) \
                and inst.getName() not in seen:
            seen.add(inst.getName())
            if reaches_port(inst.findITerm("X").getNet(), port, seen):
                return True
    return False


scan_flops = [inst for inst in cells if is_scan_flop(inst)]
flops = [inst for inst in cells if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
if len(flops) != len(scan_flops):
    fail(f"{len(flops) - len(scan_flops)} flops are not scan flops")
on_chain = set()
counts = {}
for chain in range(CHAINS):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        fail(f"scan_in[{chain}] is missing or open")
        continue
    heads = next_flops(port.getNet(), set())
    if len(heads) != 1:
        fail(f"scan_in[{chain}] feeds {len(heads)} scan inputs")
        continue
    inst = heads[0]
    clocks = set()
    length = 0
    while True:
        if inst.getName() in on_chain:
            fail(f"chain {chain} meets {inst.getName()} a second time")
            break
        on_chain.add(inst.getName())
        length += 1
        clocks.add(through_buffers(inst.findITerm("CLK").getNet()))
        net = inst.findITerm("Q").getNet()
        following = next_flops(net, set()) if net is not None else []
        if len(following) > 1:
            fail(f"chain {chain} forks after {inst.getName()}")
            break
        if not following:
            if not reaches_port(net, f"scan_out[{chain}]", set()):
                fail(f"chain {chain} ends at {inst.getName()} without reaching scan_out[{chain}]")
            if first_stage(inst):
                fail(f"chain {chain} ends on the synchronizer stage {inst.getName()}")
            break
        inst = following[0]
    expected = "clk" if chain < CORE_CHAINS else "axi_clk"
    if clocks != {expected}:
        fail(f"chain {chain} is clocked by {sorted(str(clock) for clock in clocks)}, expected {expected}")
    counts[chain] = length
core_counts = [counts[chain] for chain in range(CORE_CHAINS) if chain in counts]
if core_counts and max(core_counts) - min(core_counts) > 1:
    fail(f"core chains hold {min(core_counts)} to {max(core_counts)} flops")
if len(on_chain) != len(scan_flops):
    fail(f"{len(scan_flops) - len(on_chain)} scan flops are on no chain")
print("check_floorplan: chains " + " ".join(f"{chain}:{counts.get(chain, 0)}" for chain in range(CHAINS)))

# Every scan enable and clock gate test enable comes from scan_en through buffers.
for inst in cells:
    pin = inst.findITerm("SCE")
    if pin is None:
        continue
    if through_buffers(pin.getNet()) != "scan_en":
        fail(f"{inst.getName()} SCE does not come from scan_en")

# ROUTING LAYERS
# The flow's settings and the layer script must plan no signal above the top signal layer, and
# nothing may stand on the chip's layer.
settings = read_settings(os.environ["SETTINGS"])
for text in [settings.get("signal_layers", "")] + re.findall(r"-(?:signal|clock)\s+(\S+)", open(os.environ["LAYERS"]).read()):
    top = text.split("-")[-1]
    if layer_number.get(top, 99) > layer_number[TOP_SIGNAL_LAYER]:
        fail(f"flow routes signals up to {top}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == CHIP_LAYER:
                    fail(f"supply net {net.getName()} has a shape on {CHIP_LAYER}")
                    break
    elif net.getWire() is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer_number.get(layer.getName(), 0) > layer_number[TOP_SIGNAL_LAYER]:
                fail(f"net {net.getName()} is wired on {layer.getName()}")
                break

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: PASS")
