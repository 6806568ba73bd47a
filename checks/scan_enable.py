#!/usr/bin/env python3

import re
import sys

# scan enable pins of the scan flops and of the clock gates
TEST_PINS = {"SCE"}
PORT = "scan_en"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}


class CheckError(Exception):
    pass


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if "endmodule" not in text:
        raise CheckError(f"{path}: no module end, the netlist is cut short")
    cells = []
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        cells.append((match.group(1), match.group(2).strip(), pins))
    if not cells:
        raise CheckError(f"{path}: no kit cell found")
    return cells


# Each test pin must reach the port through buffers and inverters alone, with an even count of
# inverters, or a gate or flop sees the enable inverted in functional mode.
def check(path):
    cells = read_netlist(path)
    drivers = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (master, name, pins)
    pins_seen = 0
    failures = []
    for master, name, pins in cells:
        for pin in TEST_PINS & pins.keys():
            pins_seen += 1
            net = pins[pin]
            inverters = 0
            steps = 0
            while net in drivers and steps < 100:
                driver_master, driver_name, driver_pins = drivers[net]
                inputs = [n for p, n in driver_pins.items() if p not in OUTPUT_PINS]
                if len(inputs) != 1 or not re.search(r"_(buf|inv)_\d+$", driver_master):
                    break
                if "_inv_" in driver_master:
                    inverters += 1
                net = inputs[0]
                steps += 1
            if net != PORT:
                failures.append(f"{name}/{pin} reaches {net}, not {PORT}")
            elif inverters % 2:
                failures.append(f"{name}/{pin} takes {PORT} inverted, through {inverters} inverters in all")
    if not pins_seen:
        raise CheckError(f"{path}: no {', '.join(sorted(TEST_PINS))} pin found")
    for line in failures[:20]:
        print(f"fail {line}")
    if failures:
        print(f"SCAN ENABLE FAIL: {len(failures)} of {pins_seen} test pins")
        return 1
    print(f"SCAN ENABLE PASS: {pins_seen} test pins take {PORT} through buffers and an even count of inverters")
    return 0


# a copy whose first clock gate takes the enable through one more inverter
def fault(path, out):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"(sg13g2_slgcp_\d+\s+(?:\\\S+\s|\w+)\s*\(.*?\.SCE\()\s*([^()]*?)\s*(\))", text, re.S)
    if not match:
        raise CheckError(f"{path}: no clock gate with a test pin")
    net = match.group(2)
    text = text[:match.start(2)] + "scan_enable_fault" + text[match.end(2):]
    cell = f" wire scan_enable_fault;\n sg13g2_inv_1 scan_enable_fault_inverter (.A({net}), .Y(scan_enable_fault));\n"
    end = text.rindex("endmodule")
    with open(out, "w") as handle:
        handle.write(text[:end] + cell + text[end:])
    print(f"fault: {net} inverted at the first clock gate's test pin")


def main():
    try:
        if len(sys.argv) == 3 and sys.argv[1] == "check":
            return check(sys.argv[2])
        if len(sys.argv) == 4 and sys.argv[1] == "fault":
            fault(sys.argv[2], sys.argv[3])
            return 0
        raise CheckError("usage: scan_enable.py check NETLIST | fault NETLIST OUT")
    except (CheckError, OSError) as error:
        print(f"SCAN ENABLE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
