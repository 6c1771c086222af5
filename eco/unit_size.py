import sys


def read_counts(path):
    counts = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            counts[fields[0]] = int(fields[1])
    return counts


before = read_counts(sys.argv[1])
after = read_counts(sys.argv[2])
print(f"{'unit':<20} {'1.3':>8} {'1.4':>8} {'change':>8}")
for unit in sorted(set(before) | set(after), key=lambda name: (name == "total", name)):
    old = before.get(unit, 0)
    new = after.get(unit, 0)
    print(f"{unit:<20} {old:>8} {new:>8} {new - old:>+8}")
