import sys

# python3 flow/lef_pins.py BLOCK.lef
# Prints what a chip's integration reads of a block's abstract: its size and, pin by pin in the
# file's order, the direction, use and port shapes. Antenna figures and obstructions follow the
# routing inside the block and are left out.

path = sys.argv[1]
with open(path) as lef:
    lines = [line.strip() for line in lef]

out = []
pin = None
in_port = False
for number, line in enumerate(lines, 1):
    words = line.rstrip(";").split()
    if not words:
        continue
    if words[0] == "SIZE" and pin is None:
        out.append(line)
    elif words[0] == "PIN":
        pin = words[1]
        out.append(f"PIN {pin}")
    elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
        pin = None
    elif pin is not None and words[0] in ("DIRECTION", "USE", "SHAPE"):
        out.append(f"  {line}")
    elif pin is not None and words[0] == "PORT":
        in_port = True
    elif pin is not None and in_port and words[0] == "END":
        in_port = False
    elif pin is not None and in_port and words[0] in ("LAYER", "RECT", "POLYGON", "VIA"):
        out.append(f"  {line}")

if not any(line.startswith("SIZE") for line in out) or not any(line.startswith("PIN") for line in out):
    sys.exit(f"lef_pins: {path} has no SIZE or no PIN")
print("\n".join(out))
