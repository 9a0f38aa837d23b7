# klayout -b -r flow/handoff_gds.py -rd design=NAME -rd target=GDS -rd sources="GDS ..." -rd report=FILE
#   [-rd partition=NAME -rd instances=COUNT]
import pya


def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes["%d/%d" % (info.layer, info.datatype)] = (count, str(cell.bbox(index)))
    children = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


level = pya.Layout()
level.read(target)
problems = []
lines = []

tops = [cell.name for cell in level.top_cells()]
if tops != [design]:
    problems.append("top cells %s, expected %s alone" % (" ".join(tops), design))
top = level.cell(design)

# the partition must be placed as a full copy, not as a reference to a library cell
if "partition" in globals() and top is not None:
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell.name == partition)
    lines.append("instances of %s: %d" % (partition, placed))
    if placed != int(instances):
        problems.append("%d instances of %s, expected %s" % (placed, partition, instances))

# Every macro and partition must be drawn exactly as its own GDS draws it. Sources that share a
# cell name with other contents must not be merged into one cell, so each is compared flat, layer
# by layer, whatever names its inner cells were given.
def flat(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        iterator = pya.RecursiveShapeIterator(layout, cell, index)
        count = 0
        box = pya.Box()
        while not iterator.at_end():
            count += 1
            box += iterator.shape().bbox().transformed(iterator.trans())
            iterator.next()
        if count:
            info = layout.get_info(index)
            shapes["%d/%d" % (info.layer, info.datatype)] = (count, str(box))
    return shapes


for source in sources.split():
    reference = pya.Layout()
    reference.read(source)
    for master in reference.top_cells():
        copy = level.cell(master.name)
        if copy is None or copy.is_ghost_cell():
            state = "missing"
        else:
            expected = flat(reference, master)
            drawn = flat(level, copy)
            differ = sorted(key for key in set(expected) | set(drawn) if expected.get(key) != drawn.get(key))
            state = "%d of %d layers differ" % (len(differ), len(expected)) if differ else "as drawn"
        lines.append("%-36s %s in %s" % (master.name, state, source))
        if state != "as drawn":
            problems.append("%s: %s, against its own GDS" % (master.name, state))

with open(report, "w") as handle:
    handle.write("GDS of %s: %s\n" % (design, target))
    handle.write("cells: %d\n\n" % level.cells())
    handle.write("\n".join(lines) + "\n\n")
    for problem in problems:
        handle.write("FAIL: %s\n" % problem)
    if not problems:
        handle.write("PASS: every macro and partition drawn as in its own GDS\n")

print(open(report).read())
if problems:
    raise RuntimeError("%s: %d problems" % (target, len(problems)))
