import sys

# python3 flow/frozen_list.py EDIT_LIST ROUTE_LIST OUTPUT.toml
# Writes the [frozen] table of release 1.1 from the lists of the ECO stages.

edit_list, route_list, output = sys.argv[1:4]


def read_list(path):
    entries = {}
    with open(path) as listing:
        for line in listing:
            key, _, value = line.strip().partition(" ")
            if key:
                entries[key] = value
    return entries


def names(text):
    # Tcl list of names, some in braces
    found = []
    word = ""
    depth = 0
    for char in text:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                found.append(word)
                word = ""
                continue
        if char == " " and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += char
    if word:
        found.append(word)
    return [name.replace("\\", "") for name in found]


edit = read_list(edit_list)
route = read_list(route_list)
added = names(edit["new_cells"]) + names(route.get("added_by_repair", ""))
removed = names(edit["removed_fill"]) + names(route.get("removed_fill", ""))
if not added:
    raise SystemExit("frozen_list: the ECO lists no new cells")
new_fill = [name for name in added if name.startswith("eco_fill_")]
if new_fill:
    raise SystemExit("frozen_list: fill is listed among the new cells")

# Of the kept items only the clock tree sees new cells, the new flops as its sinks. The placement
# item counts start cells that moved or went, and takes filler for no cell, so the removed filler
# and the other new cells change nothing that is kept, and sign-off refuses an entry that matches
# no change.
flops = [name for name in added if not name.startswith("eco_")]

with open(output, "w") as toml:
    toml.write("# Written by flow/frozen_list.py from the lists of the ECO stages (make frozen-list).\n")
    toml.write("[frozen]\n")
    toml.write('start = "build/start/tree/build/final/blff.def"\n')
    toml.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
    toml.write(f'reason = "The saturation-flag ECO adds {len(flops)} flops, those of FLAGS bits 11 to 8 and their '
               'event flops, each a new sink on a clock leaf of release 1.0. Its other new cells, named eco_*, and '
               f'the {len(removed)} fillers that they replaced change no kept item."\n')
    toml.write("except = [\n")
    for name in flops:
        toml.write(f'    "{name}",\n')
    toml.write("]\n")
print(f"frozen_list: {len(added)} new cells, {len(flops)} of them flops, {len(removed)} fillers removed")
