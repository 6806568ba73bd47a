import re
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


def capacitance_unit(line):
    match = re.fullmatch(r"\*C_UNIT\s+(\S+)\s+(\S+)\s*", line)
    if not match or match.group(2).upper() not in UNITS:
        raise ValueError(f"unreadable capacitance unit: {line.strip()}")
    return float(match.group(1)), UNITS[match.group(2).upper()]


def scale(nominal, corner, factor):
    with open(nominal) as source, open(corner, "w") as target:
        unit = None
        section = ""
        for line in source:
            if line.startswith("*C_UNIT"):
                multiplier, picofarads = capacitance_unit(line)
                unit = multiplier * picofarads * 1e3 * factor
                target.write("*C_UNIT 1 FF\n")
                continue
            if line.startswith("*D_NET"):
                if unit is None:
                    raise ValueError(f"{nominal} has a net before its capacitance unit")
                words = line.split()
                target.write(f"*D_NET {words[1]} {float(words[2]) * unit:.6g}\n")
                section = ""
                continue
            if line.startswith("*"):
                section = line.split()[0]
            elif section == "*CAP" and line.strip():
                words = line.split()
                words[-1] = f"{float(words[-1]) * unit:.6g}"
                line = " ".join(words) + "\n"
            target.write(line)
        if unit is None:
            raise ValueError(f"{nominal} has no capacitance unit")


# total of the nets' capacitance, and of the listed elements, in pF
def totals(path):
    unit = None
    nets = 0.0
    elements = 0.0
    count = 0
    section = ""
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("*C_UNIT"):
                multiplier, picofarads = capacitance_unit(line)
                if multiplier != 1.0:
                    raise ValueError(f"{path}:{number}: capacitance unit has a multiplier of {multiplier:g}")
                unit = picofarads
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                if unit is None or len(words) != 3:
                    raise ValueError(f"{path}:{number}: unreadable net line")
                nets += float(words[2]) * unit
                count += 1
                section = ""
                continue
            if line.startswith("*"):
                section = line.split()[0]
            elif section == "*CAP" and line.strip():
                words = line.split()
                if len(words) not in (3, 4):
                    raise ValueError(f"{path}:{number}: unreadable capacitance line")
                elements += float(words[-1]) * unit
    if not count:
        raise ValueError(f"{path} has no nets")
    return nets, elements, count


def check(nominal, corners):
    failures = 0
    reference = totals(nominal)
    print(f"nominal: {reference[2]} nets, {reference[0]:.3f} pF in nets, {reference[1]:.3f} pF in elements")
    for corner, factor in corners:
        found = totals(corner)
        for label, value, expected in (("nets", found[0], reference[0] * factor),
                                       ("elements", found[1], reference[1] * factor)):
            error = abs(value / expected - 1)
            verdict = "pass" if error <= 1e-3 else "fail"
            failures += verdict == "fail"
            print(f"{verdict}: {corner} {label} {value:.3f} pF, nominal times {factor:g} is {expected:.3f} pF, "
                  f"off by {error * 100:.4f}%")
        if found[2] != reference[2]:
            failures += 1
            print(f"fail: {corner} has {found[2]} nets, the nominal file {reference[2]}")
    return failures


def main(arguments):
    if len(arguments) == 4 and arguments[0] == "scale":
        scale(arguments[1], arguments[2], float(arguments[3]))
        return 0
    if len(arguments) >= 4 and arguments[0] == "check" and len(arguments) % 2 == 0:
        pairs = [(arguments[i], float(arguments[i + 1])) for i in range(2, len(arguments), 2)]
        failures = check(arguments[1], pairs)
        print("SPEF FAIL" if failures else "SPEF PASS")
        return 1 if failures else 0
    print("usage: spef_corners.py scale NOMINAL CORNER FACTOR | check NOMINAL CORNER FACTOR ...", file=sys.stderr)
    return 2


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (OSError, ValueError) as error:
        print(f"fail: {error}")
        print("SPEF FAIL")
        sys.exit(1)
