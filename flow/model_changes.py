import collections
import re
import sys

# python3 flow/model_changes.py CORNER OLD.txt NEW.txt
# Lists the arcs of a timing model that moved between two releases, by port group and kind of arc,
# from the model side of two model comparisons made with the same constraints.

corner, old_file, new_file = sys.argv[1:4]
THRESHOLD_PS = 1.0


def read_arcs(path):
    arcs = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"model_changes: {path}:{number}: line not understood: {line.strip()}")
            arcs[tuple(fields[:3])] = None if fields[3] == "missing" else float(fields[3])
    if not arcs:
        raise SystemExit(f"model_changes: {path} holds no arcs")
    return arcs


old = read_arcs(old_file)
new = read_arcs(new_file)
if set(old) != set(new):
    raise SystemExit(f"model_changes: the two models differ in {len(set(old) ^ set(new))} arcs")

groups = collections.defaultdict(list)
for key in sorted(old):
    kind, port, clock = key
    if old[key] is None or new[key] is None:
        if old[key] != new[key]:
            raise SystemExit(f"model_changes: {kind} {port} is missing in one model only")
        continue
    change = (new[key] - old[key]) * 1000.0
    kind = re.sub(r"_(rise|fall)$", "", kind)
    groups[(re.sub(r"\[\d+\]$", "", port), kind)].append(change)

moved = 0
print(f"{'ports':16s} {'arcs':22s} {'moved':>6s} {'largest':>10s}")
for (port, kind), changes in sorted(groups.items()):
    count = sum(abs(change) > THRESHOLD_PS for change in changes)
    if count:
        largest = max(changes, key=abs)
        print(f"{port:16s} {kind:22s} {count:6d} {largest:+9.1f} ps")
        moved += count
print(f"model changes {corner}: {moved} of {len(old)} arcs moved by more than {THRESHOLD_PS:.0f} ps")
