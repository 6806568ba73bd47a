import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from em_check import CheckError, read_limits

CLOCKS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "cfg_clk"]
WORST_NETS = 5


def read_nets(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"no clock net table at {path}")
    nets, header = {}, ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "net" and len(fields) == 8:
                    _, name, clocks, period, capacitance, slew, driver, cell = fields
                    nets[name] = {"clocks": clocks.split(","), "period": float(period), "cap": float(capacitance),
                                  "slew": float(slew), "driver": driver, "cell": cell, "elements": []}
                elif fields[0] in ("wire", "via") and len(fields) == 6:
                    kind, name, layer, size, x, y = fields
                    if float(size) <= 0:
                        raise ValueError
                    nets[name]["elements"].append((kind, layer, float(size), float(x), float(y)))
                else:
                    raise ValueError
            except (ValueError, KeyError):
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    return header, nets


def screen(lef, path, volts):
    stack, types, limits = read_limits(lef)
    header, nets = read_nets(path)
    missing = [clock for clock in CLOCKS if not any(clock in net["clocks"] for net in nets.values())]
    if missing:
        raise CheckError(f"no net of {' '.join(missing)} in {path}")

    # a triangular pulse of charge C V in the slew time, twice a period
    results, worst, counts, no_limit, bare = [], {}, {}, set(), []
    for name, net in nets.items():
        if net["slew"] <= 0 or net["period"] <= 0:
            raise CheckError(f"{name}: slew {net['slew']} ns, period {net['period']} ns")
        frequency = 1e9 / net["period"]
        slew = net["slew"] * 1e-9
        current = net["cap"] * volts * math.sqrt(8 * frequency / (3 * slew))
        if not net["elements"]:
            bare.append(name)
        ratios = {}
        for kind, layer, size, x, y in net["elements"]:
            if layer not in limits:
                no_limit.add(layer)
                continue
            ratio = current / (limits[layer] * size) if kind == "wire" else current / size / limits[layer]
            counts[layer] = counts.get(layer, 0) + 1
            element = (ratio, name, layer, kind, size, x, y, current)
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = element
            ratios[layer] = ratio
        top = max(ratios.values(), default=0.0)
        limiting = [layer for layer in stack if layer in ratios and ratios[layer] >= top * (1 - 1e-9)]
        results.append((top, name, net, frequency, current, limiting))
    if no_limit:
        raise CheckError(f"no limit in the LEF for {' '.join(sorted(no_limit))}")
    if not counts:
        raise CheckError(f"no wire or via of a clock net in {path}")
    return stack, limits, header, results, worst, counts, bare


def main():
    parser = argparse.ArgumentParser(description="estimated RMS current of the clock nets against the LEF's DC limits")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("nets", help="table of clock_rms.tcl")
    args = parser.parse_args()
    try:
        stack, limits, header, results, worst, counts, bare = screen(args.lef, args.nets, args.volts)
    except CheckError as error:
        print(f"CLOCK SCREEN FAIL: {error}")
        return 1

    print("clock nets, ESTIMATE of the RMS current of each driver, not a sign-off figure")
    print(f"{header}, swing {args.volts} V, limits from {args.lef}, DCCURRENTDENSITY AVERAGE")
    print("I_rms = C V sqrt(8 f / (3 t)), C the net's pin and wire load, t the driver's faster 20-80% slew,")
    print("f the clock's; the whole current is held to the narrowest wire of each layer and the via of fewest cuts")
    for clock in CLOCKS:
        ratios = [result[0] for result in results if clock in result[2]["clocks"]]
        print(f"  {clock}: {len(ratios)} nets, worst ratio {max(ratios):.4f}, {sum(1 for ratio in ratios if ratio > 1)} over 1")
    if bare:
        print(f"  {len(bare)} nets without routed wire, not held to a limit: {' '.join(bare[:5])}")
    print()

    print(f"{'layer':<10} {'limit':<12} {'nets':>6} {'worst':>8}  {'I_rms mA':>9}  {'width or cuts':<14} {'place (x, y) um':<22} net")
    for layer in stack:
        if layer not in worst:
            continue
        ratio, name, _, kind, size, x, y, current = worst[layer]
        limit = f"{limits[layer] * 1e3:g} mA/{'cut' if kind == 'via' else 'um'}"
        extent = f"{int(size)} cuts" if kind == "via" else f"{size:.3f} um"
        where = f"({x:.3f}, {y:.3f})"
        print(f"{layer:<10} {limit:<12} {counts[layer]:>6} {ratio:>8.4f}  {current * 1e3:>9.4f}  {extent:<14} {where:<22} {name}")
    print()

    results.sort(key=lambda result: -result[0])
    print(f"the {WORST_NETS} worst nets")
    print(f"{'ratio':>8}  {'clock':<9} {'driver cell':<15} {'C fF':>8} {'t ps':>7} {'f MHz':>7} {'I_rms mA':>9}  "
          f"{'net':<26} limiting layers")
    for ratio, name, net, frequency, current, limiting in results[:WORST_NETS]:
        print(f"{ratio:>8.4f}  {','.join(net['clocks']):<9} {net['cell']:<15} {net['cap'] * 1e15:>8.2f} "
              f"{net['slew'] * 1e3:>7.1f} {frequency * 1e-6:>7.1f} {current * 1e3:>9.4f}  {name:<26} {' '.join(limiting)}")
    print()

    ratio, name, _, _, _, limiting = results[0]
    over = sum(1 for result in results if result[0] > 1)
    verdict = "PASS" if ratio <= 1 else "FAIL"
    print(f"CLOCK SCREEN {verdict}: worst ratio {ratio:.4f} (estimate) on {name} ({' '.join(limiting)}), "
          f"{over} of {len(results)} nets of {len(CLOCKS)} clocks over 1")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
