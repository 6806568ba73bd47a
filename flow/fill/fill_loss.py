import sys

# The fill may take at most a fifth of a class's slack, and leave no class below zero.
SHARE = 0.2


def read_classes(path):
    classes = {}
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report if line.strip() and not line.startswith("#")]
    if not lines or not lines[0].startswith("class"):
        sys.exit(f"fill_loss: {path} has no class table")
    for line in lines[1:]:
        name, numbers = line[:38].strip(), line[38:].split()
        try:
            classes[name] = (float(numbers[0]), float(numbers[1]))
        except (IndexError, ValueError):
            sys.exit(f"fill_loss: unparsed line in {path}: {line}")
    return classes


before = read_classes(sys.argv[1])
after = read_classes(sys.argv[2])
if set(before) != set(after):
    sys.exit("fill_loss: the two reports hold different classes")

failed = []
print(f"{'class':38} {'setup':>7} {'filled':>7} {'loss':>7} {'fifth':>6}   {'hold':>6} {'filled':>7} {'loss':>7} {'fifth':>6}")
for name in before:
    row = []
    for index in (0, 1):
        slack, filled = before[name][index], after[name][index]
        loss = slack - filled
        allowed = SHARE * slack
        row += [slack, filled, loss, allowed]
        if filled < 0 or loss > allowed:
            failed.append(f"{name} {'setup' if index == 0 else 'hold'}")
    print(f"{name:38} {row[0]:7.3f} {row[1]:7.3f} {row[2]:7.3f} {row[3]:6.3f}   {row[4]:6.3f} {row[5]:7.3f} {row[6]:7.3f} {row[7]:6.3f}")

if failed:
    print(f"FILL TIMING FAIL: {len(failed)} over a fifth of their slack or below zero: {', '.join(failed)}")
    sys.exit(1)
print(f"FILL TIMING PASS: {len(before)} classes, each loss within a fifth of its slack and every slack at least 0")
