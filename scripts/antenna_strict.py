import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIO = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                                "sum_m1_tm1", "sum_m1_tm2"]))
USAGE = "usage: python3 scripts/antenna_strict.py REPORT.lyrdb STAND"
EXPECTED = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{metal}" for metal in METALS]


# Each gate that the deck reports is listed once, at the first layer where its cumulative ratio
# is over the limit. A metal ratio up to STAND may stand, and any other item fails.
def main(path, stand):
    root = ET.parse(path).getroot()
    categories = {element.findtext("name") for element in root.iter("category")}
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        sys.exit(f"FAIL {path} lacks the categories {', '.join(missing)}: the deck did not run to its end")
    items = root.find("items")
    if items is None:
        sys.exit(f"FAIL {path} has no item list")

    gates = {}
    others = []
    for item in items:
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shape = next((value for value in values if value.startswith("polygon:")), None)
        figures = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                figures[match.group(1)] = float(match.group(2))
        layer = category.removeprefix("Ant.b_")
        if category.startswith("Ant.b_") and layer in METAL_RATIO and shape:
            if METAL_RATIO[layer] not in figures:
                sys.exit(f"FAIL {category} item without its ratio: {values}")
            ratio = figures[METAL_RATIO[layer]]
            gate = gates.setdefault(shape, {})
            gate[layer] = ratio
        else:
            others.append(f"{category} {shape or values[:1]}")

    faults = 0
    stood = 0
    for shape, layers in sorted(gates.items()):
        first = min(layers, key=METALS.index)
        worst = max(layers.values())
        points = [tuple(map(float, point.split(","))) for point in shape[shape.index("(") + 1:-1].split(";")]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        verdict = "stands" if worst <= stand else "FAIL"
        if worst <= stand:
            stood += 1
        else:
            faults += 1
        print(f"{verdict} gate at {x:.2f} {y:.2f}: {layers[first]:.0f} on {first}, at most {worst:.0f}")
    for line in others:
        faults += 1
        print(f"FAIL {line}")

    print(f"gates over the limit: {len(gates)}, {stood} of them at most {stand:g}; other items: {len(others)}")
    if faults:
        print(f"FAIL: {faults} antenna faults")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    main(sys.argv[1], float(sys.argv[2]))
