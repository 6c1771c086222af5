import os
import sys

import odb

# Run as openroad -python with LEFS, DEF and REPORT in the environment.
TRUNK_LAYERS = ("Metal4", "Metal5")
WIDTH_FACTOR = 2.0
CLOCK_PORTS = ("clk", "axi_clk")
ACCESS_UM = 3.0   # a piece this short that ends at a pin of the net is its way into the pin

db = odb.dbDatabase.create()
for lef in os.environ["LEFS"].split():
    odb.read_lef(db, lef)
odb.read_def(db.getTech(), os.environ["DEF"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def is_tree_cell(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf_") or name.startswith("sg13g2_inv_")


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# TRUNK NETS
# The clock networks from each port, through buffers, inverters and clock gates. A net whose loads
# are all buffers or inverters lies between the root and the last buffer level, so it is a trunk.
trunks = []
for port in CLOCK_PORTS:
    pending = [block.findBTerm(port).getNet()]
    while pending:
        net = pending.pop()
        sinks = loads(net)
        if sinks and all(is_tree_cell(iterm.getInst()) for iterm in sinks):
            trunks.append((port, net))
        for iterm in sinks:
            inst = iterm.getInst()
            if is_tree_cell(inst) or inst.getMaster().getName().startswith("sg13g2_slgcp"):
                following = output_net(inst)
                if following is not None:
                    pending.append(following)

def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        boxes += [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes


def near_pin(point, boxes, reach):
    return any(box.xMin() - reach <= point[0] <= box.xMax() + reach and
               box.yMin() - reach <= point[1] <= box.yMax() + reach for box in boxes)


# SEGMENTS
# Each straight piece of wire between two points of a path, with its layer and width; vias are
# not segments. Pieces of pin access are listed too, and counted apart.
# Where a via meets a double-width piece a little off its end, the router writes the gap as a
# single-width taper piece. A gap no longer than half the double width lies inside the end
# extension of that piece, so the drawn metal there is double width; such landings are counted
# apart and do not fail.
def landing(piece, pieces):
    layer, width, start, end = piece
    length = abs(end[0] - start[0]) + abs(end[1] - start[1])
    if length > layer.getWidth():
        return False
    return any(other[0] == layer and other[1] >= WIDTH_FACTOR * layer.getWidth() and
               ({tuple(start), tuple(end)} & {tuple(other[2]), tuple(other[3])}) for other in pieces)


def net_pieces(wire):
    pieces = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    rule = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            rule = None
            last = None
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer() if via is not None else layer
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2] if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None and tuple(point) != tuple(last):
                width = rule.getWidth() if rule is not None else layer.getWidth()
                pieces.append((layer, width, last, point))
            last = point
    return pieces


report = open(os.environ["REPORT"], "w")
report.write("clock net kind layer width_um length_um x0 y0 x1 y1\n")
segments = 0
access = 0
landings = 0
bad_layer = 0
bad_width = 0
unrouted = 0
length_on = {}
for port, net in trunks:
    wire = net.getWire()
    if wire is None:
        unrouted += 1
        report.write(f"{port} {net.getName()} unrouted\n")
        continue
    boxes = pin_boxes(net)
    pieces = net_pieces(wire)
    reach = round(ACCESS_UM * dbu)
    for layer, width, last, point in pieces:
        length = abs(point[0] - last[0]) + abs(point[1] - last[1])
        name = layer.getName()
        kind = "trunk"
        if length <= reach and (near_pin(point, boxes, reach) or near_pin(last, boxes, reach)):
            kind = "access"
            access += 1
        elif width < WIDTH_FACTOR * layer.getWidth() and landing((layer, width, last, point), pieces):
            kind = "landing"
            landings += 1
        else:
            segments += 1
            length_on[name] = length_on.get(name, 0) + length
            if name not in TRUNK_LAYERS:
                bad_layer += 1
            if width < WIDTH_FACTOR * layer.getWidth():
                bad_width += 1
        report.write(f"{port} {net.getName()} {kind} {name} {width / dbu:.3f} {length / dbu:.2f} "
                     f"{last[0] / dbu:.2f} {last[1] / dbu:.2f} {point[0] / dbu:.2f} {point[1] / dbu:.2f}\n")
report.close()

lengths = ", ".join(f"{name} {length / dbu:.0f} um" for name, length in sorted(length_on.items()))
figures = (f"{len(trunks)} trunk nets, {segments} segments ({lengths}), {bad_layer} off Metal4/Metal5, "
           f"{bad_width} under double width, {unrouted} unrouted, {access} pin access pieces under {ACCESS_UM} um, "
           f"{landings} via landings inside a double-width end")
if trunks and segments and bad_layer == 0 and bad_width == 0 and unrouted == 0:
    print("check_trunk_layers: PASS " + figures)
    sys.exit(0)
print("check_trunk_layers: FAIL " + figures)
sys.exit(1)
