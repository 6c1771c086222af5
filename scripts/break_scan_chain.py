import argparse
import re
import sys

FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, help="flop counted from scan_in, the middle one by default")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # FLOPS AND THEIR SCAN PINS
    flops = {}
    by_scan_input = {}
    for match in FLOP.finditer(text):
        name = match.group(2).strip()
        pins = {}
        for pin in PIN.finditer(match.group(3)):
            pins[pin.group(1)] = (pin.group(2).strip(), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
        if "SCD" not in pins or "Q" not in pins:
            sys.exit(f"break_scan_chain: {name} has no SCD or Q connection")
        flops[name] = pins
        by_scan_input.setdefault(pins["SCD"][0], []).append(name)

    # CHAIN ORDER
    # Each flop's output feeds the scan input of the next one.
    chain = []
    net = f"scan_in[{args.chain}]"
    while net in by_scan_input:
        if len(by_scan_input[net]) != 1:
            sys.exit(f"break_scan_chain: {net} drives {len(by_scan_input[net])} scan inputs")
        flop = by_scan_input[net][0]
        if flop in chain:
            sys.exit(f"break_scan_chain: chain {args.chain} loops at {flop}")
        chain.append(flop)
        net = flops[flop]["Q"][0]
    if args.position is None:
        args.position = len(chain) // 2
    if not 3 <= args.position <= len(chain):
        sys.exit(f"break_scan_chain: chain {args.chain} has {len(chain)} flops, no flop {args.position} to break")

    # BREAK
    # The flop takes its scan data from two flops back, so the one before it leaves the chain.
    target = chain[args.position - 1]
    source = chain[args.position - 3]
    net, start, end = flops[target]["SCD"]
    new_net = flops[source]["Q"][0]
    if new_net.startswith("\\"):
        new_net += " "
    open(args.output, "w").write(text[:start] + new_net + text[end:])
    print(f"break_scan_chain: chain {args.chain} flop {args.position} of {len(chain)} ({target}) "
          f"takes SCD from {new_net.strip()} in place of {net}, {len(chain) - 1} flops left")


if __name__ == "__main__":
    main()
