# Yosys passes for the mutant miters: clock gates as load enables, and a common start state.
from pyosys import libyosys as ys

GATE_CELL = "\\sg13g2_slgcp_1"
FF_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
            "$dffsr", "$dffsre"}
PLAIN_FF_TYPES = {"$dff", "$dffe"}


def port(cell, name):
    return cell.getPort(ys.IdString(name))


def bit_key(bit):
    return (bit.wire.name.str(), bit.offset) if bit.wire is not None else None


def new_name(module, stem):
    return module.uniquify(ys.IdString("$" + stem))


class BitMap:
    """Joins the bits that the module's connections make one net."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                self.join(bit_key(a), bit_key(b))
        for cell in module.cells_.values():
            if cell.type.str() == "$buf":
                for a, b in zip(port(cell, "\\A").to_sigbit_vector(), port(cell, "\\Y").to_sigbit_vector()):
                    self.join(bit_key(a), bit_key(b))

    def find(self, key):
        while key in self.parent and self.parent[key] != key:
            key = self.parent[key]
        return key

    def join(self, a, b):
        if a is None or b is None:
            return
        root_a, root_b = self.find(a), self.find(b)
        if root_a != root_b:
            self.parent[root_a] = root_b

    def net(self, bit):
        key = bit_key(bit)
        return None if key is None else self.find(key)


class UngatePass(ys.Pass):
    def __init__(self):
        super().__init__("ungate_icg", "turn flops behind the kit's clock gate into load-enable flops")

    # The gate latches GATE | SCE while CLK is low and passes CLK while the latch holds 1. In one
    # clock domain whose enables settle before the rising edge, a flop on GCLK is therefore a flop
    # on CLK that loads only while GATE | SCE is high.
    def execute(self, args, design):
        for module in design.selected_whole_modules_warn():
            nets = BitMap(module)
            gates = [c for c in module.cells_.values() if c.type.str() == GATE_CELL]
            by_clock = {}
            for gate in gates:
                gclk = port(gate, "\\GCLK")
                enable = module.addWire(new_name(module, "icg_enable"), 1)
                module.addOr(new_name(module, "icg_or"), port(gate, "\\GATE"), port(gate, "\\SCE"),
                             ys.SigSpec(enable))
                by_clock[nets.net(gclk.as_bit())] = (port(gate, "\\CLK"), ys.SigSpec(enable))
            source_clocks = set()
            for clock, _ in by_clock.values():
                source_clocks.add(nets.net(clock.as_bit()))
            if source_clocks & set(by_clock):
                raise RuntimeError("ungate_icg: a gate is clocked by another gate")

            moved = set()
            for cell in list(module.cells_.values()):
                if cell.type.str() in (GATE_CELL, "$buf"):
                    continue
                for name, signal in cell.connections_.items():
                    for bit in signal.to_sigbit_vector():
                        key = nets.net(bit)
                        if key not in by_clock:
                            continue
                        if cell.type.str() not in FF_TYPES or name.str() != "\\CLK":
                            raise RuntimeError(f"ungate_icg: gated clock reaches {cell.name.str()} "
                                               f"({cell.type.str()}) at port {name.str()}")
                        if not cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool():
                            raise RuntimeError(f"ungate_icg: {cell.name.str()} takes the falling edge")
                        clock, enable = by_clock[key]
                        q = port(cell, "\\Q")
                        d = port(cell, "\\D")
                        loaded = module.addWire(new_name(module, "icg_d"), q.size())
                        module.addMux(new_name(module, "icg_mux"), q, d, enable, ys.SigSpec(loaded))
                        cell.setPort(ys.IdString("\\D"), ys.SigSpec(loaded))
                        cell.setPort(ys.IdString("\\CLK"), clock)
                        moved.add(cell.name.str())
            for wire in module.wires_.values():
                if wire.port_output:
                    for bit in ys.SigSpec(wire).to_sigbit_vector():
                        if nets.net(bit) in by_clock:
                            raise RuntimeError(f"ungate_icg: gated clock reaches output {wire.name.str()}")
            for gate in gates:
                module.remove(gate)
            ys.log(f"ungate_icg: {len(gates)} gates removed, {len(moved)} flops moved to load enables "
                   f"in {module.name.str()}\n")


class PairInitPass(ys.Pass):
    def __init__(self):
        super().__init__("pair_init", "start the second design's plain flops in the first design's state")

    # pair_init GOLD_PREFIX GATE_PREFIX: every bit of a flop without reset or init in the second
    # design takes, in the first cycle, the value of the bit of the same name in the first design.
    # A flop with a reset in either design keeps an arbitrary start value of its own.
    def execute(self, args, design):
        if len(args) != 3:
            raise RuntimeError("usage: pair_init GOLD_PREFIX GATE_PREFIX")
        gold_prefix, gate_prefix = args[1], args[2]
        for module in design.selected_whole_modules_warn():
            plain = {}
            for cell in module.cells_.values():
                if cell.type.str() in PLAIN_FF_TYPES:
                    for index, bit in enumerate(port(cell, "\\Q").to_sigbit_vector()):
                        key = bit_key(bit)
                        if key is not None:
                            plain[key] = (cell, index)
            initstate = module.addWire(new_name(module, "pair_initstate"), 1)
            state_cell = module.addCell(new_name(module, "pair_initstate_cell"), ys.IdString("$initstate"))
            state_cell.setPort(ys.IdString("\\Y"), ys.SigSpec(initstate))
            paired = 0
            unpaired = 0
            for cell in list(module.cells_.values()):
                if cell.type.str() not in PLAIN_FF_TYPES:
                    continue
                q = port(cell, "\\Q")
                bits = q.to_sigbit_vector()
                if not bits or bits[0].wire is None:
                    continue
                if not bits[0].wire.name.str().startswith("\\" + gate_prefix):
                    continue
                if any(bit.wire is not None and bit.wire.has_attribute(ys.IdString("\\init"))
                       for bit in bits):
                    continue
                gold_bits = []
                for bit in bits:
                    name, offset = bit_key(bit)
                    gold_name = "\\" + gold_prefix + name[len(gate_prefix) + 1:]
                    match = plain.get((gold_name, offset))
                    gold_bits.append(match)
                if any(match is None for match in gold_bits):
                    unpaired += 1
                    ys.log(f"pair_init: {bits[0].wire.name.str()} has no plain flop to follow\n")
                    continue
                raw = module.addWire(new_name(module, "pair_raw"), q.size())
                cell.setPort(ys.IdString("\\Q"), ys.SigSpec(raw))
                gold = ys.SigSpec()
                for match_cell, index in gold_bits:
                    gold.append(ys.SigSpec(port(match_cell, "\\Q").to_sigbit_vector()[index], 1))
                module.addMux(new_name(module, "pair_mux"), ys.SigSpec(raw), gold, ys.SigSpec(initstate), q)
                paired += 1
            ys.log(f"pair_init: {paired} flops paired, {unpaired} left free in {module.name.str()}\n")


ungate_pass = UngatePass()
pair_init_pass = PairInitPass()
