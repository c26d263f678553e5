# Abstract pins against the pin table

import sys


def read_table(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
            name, layer = fields[0], fields[1]
            if name in pins:
                sys.exit(f"{path}:{number}: {name} listed twice")
            pins[name] = (layer, tuple(float(value) for value in fields[2:]))
    return pins


# Each signal pin of the abstract as its layer and rectangles
def read_lef(path):
    pins = {}
    name = None
    use = None
    layer = None
    shapes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and name is None:
                name, use, layer, shapes = words[1], None, None, []
            elif name is None:
                continue
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if len(words) != 6 or words[5] != ";":
                    sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                if use not in ("POWER", "GROUND"):
                    pins[name] = shapes
                name = None
    if name is not None:
        sys.exit(f"{path}: PIN {name} has no END")
    return pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_pins.py TABLE LEF")
    table = read_table(sys.argv[1])
    lef = read_lef(sys.argv[2])
    if not table or not lef:
        sys.exit("no pins read")

    misses = []
    for name, (layer, box) in sorted(table.items()):
        shapes = lef.get(name)
        if shapes is None:
            misses.append(f"{name}: not in the abstract")
            continue
        if len(shapes) != 1:
            misses.append(f"{name}: {len(shapes)} shapes in the abstract")
            continue
        shape_layer, shape_box = shapes[0]
        moved = max(abs(a - b) for a, b in zip(box, shape_box))
        if shape_layer != layer or moved > 0.0005:
            misses.append(f"{name}: {shape_layer} {shape_box} in the abstract, {layer} {box} in the table")
    for name in sorted(set(lef) - set(table)):
        misses.append(f"{name}: in the abstract, not in the table")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"compare_pins: {len(table)} pins in the table, {len(lef)} signal pins in the abstract, {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
