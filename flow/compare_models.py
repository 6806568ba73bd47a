import argparse
import fnmatch
import re
import sys

CLASSES = ("clock_to_output", "setup", "hold", "min_period")


def arc_class(arc):
    for name in CLASSES:
        if arc.startswith(name):
            return name
    raise ValueError(f"unknown arc {arc}")


def read_figures(path, side, corner):
    figures = {}
    with open(path) as source:
        header = source.readline().split()
        if header[:3] != ["#", side, corner]:
            raise ValueError(f"{path} does not hold {side} figures of the {corner} corner")
        for number, line in enumerate(source, 2):
            if not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
            arc, pin, clock, value = words
            arc_class(arc)
            key = (arc, pin, clock)
            if key in figures:
                raise ValueError(f"{path}:{number}: {arc} {pin} {clock} given twice")
            if value == "missing":
                figures[key] = None
            elif re.fullmatch(r"[-+]?\d+(\.\d*)?([eE][-+]?\d+)?", value):
                figures[key] = float(value)
            else:
                raise ValueError(f"{path}:{number}: unreadable value {value}")
    if not figures:
        raise ValueError(f"{path} holds no figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corner")
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference in ps")
    parser.add_argument("--allow", action="append", default=[], metavar="PINS=PS",
                        help="a larger difference on the pins that the pattern matches")
    options = parser.parse_args()

    allowances = []
    for allowance in options.allow:
        pattern, _, limit = allowance.partition("=")
        try:
            allowances.append((pattern, float(limit)))
        except ValueError:
            print(f"models {options.corner}: FAIL, unreadable allowance {allowance}")
            return 1

    try:
        flat = read_figures(options.flat, "flat", options.corner)
        model = read_figures(options.model, "model", options.corner)
    except (OSError, ValueError) as error:
        print(f"models {options.corner}: FAIL, {error}")
        return 1

    # Outputs are compared by arrival, inputs by slack and clocks by least period, all in ns.
    keys = list(flat) + [key for key in model if key not in flat]
    print(f"{'arc':<24} {'pin':<16} {'clock':<9} {'flat_ns':>10} {'model_ns':>10} {'diff_ps':>8}")
    worst = {}
    failures = []
    allowed = []
    for key in keys:
        arc, pin, clock = key
        flat_value = flat.get(key)
        model_value = model.get(key)
        shown = [f"{value:10.4f}" if value is not None else f"{'missing':>10}" for value in (flat_value, model_value)]
        if flat_value is None or model_value is None:
            print(f"{arc:<24} {pin:<16} {clock:<9} {shown[0]} {shown[1]} {'':>8}")
            failures.append(f"{arc} {pin} missing")
            continue
        difference = (model_value - flat_value) * 1000
        print(f"{arc:<24} {pin:<16} {clock:<9} {shown[0]} {shown[1]} {difference:8.1f}")
        group = arc_class(arc)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, arc, pin)
        limit = next((ps for pattern, ps in allowances if fnmatch.fnmatchcase(pin, pattern)), options.limit)
        if abs(difference) > limit:
            failures.append(f"{arc} {pin} {difference:.1f} ps")
        elif abs(difference) > options.limit:
            allowed.append(f"{arc} {pin} {difference:.1f} ps")

    print()
    print(f"{'class':<16} {'arcs':>5} {'worst_ps':>9}  arc and pin")
    for group in CLASSES:
        count = sum(1 for key in keys if arc_class(key[0]) == group)
        if group in worst:
            difference, arc, pin = worst[group]
            print(f"{group:<16} {count:5d} {difference:9.1f}  {arc} {pin}")
        else:
            print(f"{group:<16} {count:5d} {'none':>9}")
            failures.append(f"no {group} arc compared")
    print()

    for line in allowed:
        print(f"allowed: {line}")
    if failures:
        shown = "; ".join(failures[:5]) + ("; ..." if len(failures) > 5 else "")
        print(f"models {options.corner}: FAIL, {len(failures)} of {len(keys)} arcs off by more than "
              f"{options.limit:g} ps or missing: {shown}")
        return 1
    if allowed:
        print(f"models {options.corner}: PASS, {len(keys) - len(allowed)} of {len(keys)} arcs within "
              f"{options.limit:g} ps and {len(allowed)} within their allowance")
    else:
        print(f"models {options.corner}: PASS, {len(keys)} arcs within {options.limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
