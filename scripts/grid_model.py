import argparse
import bisect
import collections
import os
import re
import sys

import numpy
import odb

LAYERS = ("M5", "M6", "M7")
CUTS = {"V5": ("M5", "M6"), "V6": ("M6", "M7")}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"grid_model: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def sheet_resistances(path):
    # the extraction rules give kilohm per um at each layer's minimum width
    text = open(path).read()
    sheets = {}
    for layer in LAYERS:
        found = re.search(rf"^Metal {layer[1:]} RESOVER 0\nDIST count \d+ width (\S+)\n\S+ \S+ \S+ (\S+)", text, re.M)
        if not found:
            fail(f"{path} gives no resistance for {layer}")
        sheets[layer] = float(found.group(1)) * float(found.group(2)) * 1000.0
    return sheets


def cut_resistances(path):
    cuts = {}
    for line in open(path):
        found = re.match(r"set_layer_rc -via (V\d) -resistance (\S+)", line)
        if found:
            cuts[found.group(1)] = float(found.group(2)) * 1000.0
    missing = [name for name in CUTS if name not in cuts]
    if missing:
        fail(f"{path} gives no resistance for {', '.join(missing)}")
    return cuts


def liberty_mw(path, period_ns):
    # clock-pin energy in pJ for the rising and the falling edge, and leakage in uW
    text = open(path).read()
    clock = re.search(r"pin\(clk\).*?rise_power.*?values \(\"([\d.]+).*?fall_power.*?values \(\"([\d.]+)", text, re.S)
    leakage = re.search(r"^\s*cell_leakage_power : ([\d.]+)", text, re.M)
    if not clock or not leakage:
        fail(f"cannot read the clock energy and leakage of {path}")
    return (float(clock.group(1)) + float(clock.group(2))) / period_ns + float(leakage.group(1)) / 1000.0


def read_block(path):
    if not os.path.isfile(path):
        fail(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


class Mesh:
    def __init__(self):
        self.nodes = {}
        self.where = []
        self.edges = []

    def node(self, layer, x, y):
        key = (layer, x, y)
        if key not in self.nodes:
            self.nodes[key] = len(self.where)
            self.where.append(key)
        return self.nodes[key]


# merged wires of one layer on one centre line, and the places on it where nodes stand
class Run:
    def __init__(self, layer, vertical, centre, width, low, high):
        self.layer, self.vertical, self.centre, self.width = layer, vertical, centre, width
        self.low, self.high = low, high
        self.points = set()

    def holds(self, x, y):
        across, along = (x, y) if self.vertical else (y, x)
        return abs(across - self.centre) * 2 <= self.width and self.low <= along <= self.high

    def add(self, mesh, x, y):
        along = y if self.vertical else x
        self.points.add(along)
        return mesh.node(self.layer, *((self.centre, along) if self.vertical else (along, self.centre)))


def wire_runs(net, tech):
    boxes = collections.defaultdict(list)
    vias = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                vias.append(box)
                continue
            layer = box.getTechLayer().getName()
            if layer not in LAYERS:
                continue
            vertical = tech.findLayer(layer).getDirection() == "VERTICAL"
            if vertical:
                key = (layer, (box.xMin() + box.xMax()) // 2, box.getDX())
                boxes[key].append((box.yMin(), box.yMax()))
            else:
                key = (layer, (box.yMin() + box.yMax()) // 2, box.getDY())
                boxes[key].append((box.xMin(), box.xMax()))
    runs = collections.defaultdict(list)
    for (layer, centre, width), spans in boxes.items():
        vertical = tech.findLayer(layer).getDirection() == "VERTICAL"
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:] + [(None, None)]:
            if start is not None and start <= high:
                high = max(high, end)
                continue
            runs[layer].append(Run(layer, vertical, centre, width, low, high))
            if start is not None:
                low, high = start, end
    for layer in runs:
        runs[layer].sort(key=lambda run: run.centre)
    return runs, vias


def find_run(runs, layer, x, y):
    candidates = runs.get(layer, [])
    if not candidates:
        return None
    across = x if candidates[0].vertical else y
    centres = [run.centre for run in candidates]
    widest = max(run.width for run in candidates)
    index = bisect.bisect_left(centres, across - widest)
    while index < len(candidates) and candidates[index].centre <= across + widest:
        if candidates[index].holds(x, y):
            return candidates[index]
        index += 1
    return None


# a bar counts as many single cuts as the kit's cut class gives it
def cut_count(box):
    via = box.getBlockVia()
    if via is None or not via.hasParams():
        return 1
    params = via.getViaParams()
    size = sorted((params.getXCutSize(), params.getYCutSize()))
    classes = {(rule.getWidth(), rule.getLength() if rule.isLengthValid() else rule.getWidth()):
               rule.getNumCuts() if rule.isCutsValid() else 1
               for rule in params.getCutLayer().getTechLayerCutClassRules()}
    if tuple(size) in classes:
        each = classes[tuple(size)]
    else:
        single = min(classes, key=lambda dims: dims[0] * dims[1]) if classes else size
        each = max(1, size[0] * size[1] // (single[0] * single[1]))
    return params.getNumCutRows() * params.getNumCutCols() * each


def build(block, net_name, sheets, cuts, scale, feed):
    tech = block.getDataBase().getTech()
    units = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        fail(f"the grid database has no net {net_name}")
    runs, vias = wire_runs(net, tech)
    for layer in LAYERS:
        if not runs.get(layer):
            fail(f"{net_name} has no wire on {layer}")
    mesh = Mesh()

    # vias between the modelled layers, and the stack vias onto M5 where the load enters
    joints = []
    taps = []
    for box in vias:
        via = box.getBlockVia() or box.getTechVia()
        bottom = via.getBottomLayer().getName()
        top = via.getTopLayer().getName()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        cut = next((name for name, pair in CUTS.items() if pair == (bottom, top)), None)
        if cut:
            lower = find_run(runs, bottom, x, y)
            upper = find_run(runs, top, x, y)
            if lower and upper:
                resistance = cuts[cut] / cut_count(box) / scale.get(cut, 1.0)
                joints.append((lower.add(mesh, x, y), upper.add(mesh, x, y), resistance))
        elif top == "M5":
            lower = find_run(runs, "M5", x, y)
            if lower:
                taps.append((x, y, lower.add(mesh, x, y)))

    # feed
    fixed = set()
    port = block.findBTerm(net_name)
    if port is None:
        fail(f"the grid database has no {net_name} pin")
    shapes = [box for pin in port.getBPins() for box in pin.getBoxes()]
    levels = {box.getTechLayer().getName() for box in shapes}
    top_layer = max(levels, key=lambda name: tech.findLayer(name).getRoutingLevel())
    for box in shapes:
        layer = box.getTechLayer().getName()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if feed in ("pins", "points-top", "m7-held") and layer != top_layer:
            continue
        run = find_run(runs, layer, x, y)
        if run is None:
            fail(f"the {net_name} pin shape at {layer} {x / units} {y / units} lies on no wire")
        if feed in ("pins", "m7-held"):
            ends = [(box.xMin(), y), (box.xMax(), y)] if not run.vertical else [(x, box.yMin()), (x, box.yMax())]
            for end_x, end_y in ends:
                fixed.add(run.add(mesh, end_x, end_y))
        else:
            fixed.add(run.add(mesh, x, y))
    if feed == "m7-held":
        for run in runs["M7"]:
            for along in (run.low, run.high):
                run.points.add(along)

    # wire segments between the nodes of each run
    for layer in LAYERS:
        for run in runs[layer]:
            points = sorted(run.points)
            for first, second in zip(points, points[1:]):
                ends = [mesh.node(layer, *((run.centre, along) if run.vertical else (along, run.centre)))
                        for along in (first, second)]
                resistance = sheets[layer] * (second - first) / run.width / scale.get(layer, 1.0)
                mesh.edges.append((ends[0], ends[1], max(resistance, 1e-6)))
    mesh.edges += joints
    if feed == "m7-held":
        fixed |= {index for index, key in enumerate(mesh.where) if key[0] == "M7"}
    return mesh, fixed, taps, units


# a macro's current over the M4 to M5 vias inside it, a cell's at the nearest stack via of the core stripes
def spread(taps, macros, cells, units, stack_pitch):
    load = collections.Counter()
    inside = [False] * len(taps)
    for name, box, amps in macros:
        own = [index for index, (x, y, node) in enumerate(taps) if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if not own:
            fail(f"no via reaches the supply bars of {name}")
        for index in own:
            inside[index] = True
            load[taps[index][2]] += amps / len(own)
    core = [taps[index] for index in range(len(taps)) if not inside[index]]
    if not core:
        fail("no stack via on the core stripes")
    if cells is None:
        return load, core
    buckets = collections.defaultdict(list)
    size = int(stack_pitch * units)
    for x, y, node in core:
        buckets[(x // size, y // size)].append((x, y, node))
    for x, y, amps in cells:
        column, row = x // size, y // size
        best = None
        for reach in range(1, 8):
            near = [tap for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                    for tap in buckets.get((column + dx, row + dy), ())]
            if near:
                best = min(near, key=lambda tap: (tap[0] - x) ** 2 + (tap[1] - y) ** 2)
                break
        if best is None:
            fail(f"no stack via within {7 * stack_pitch} um of a cell at {x / units} {y / units}")
        load[best[2]] += amps
    return load, core


def solve(mesh, fixed, load, tolerance=1e-10, limit=200000):
    count = len(mesh.where)
    edges = numpy.array(mesh.edges, dtype=float).reshape(-1, 3)
    first = edges[:, 0].astype(int)
    second = edges[:, 1].astype(int)
    conductance = 1.0 / edges[:, 2]

    # only nodes joined to a feed point carry current
    parent = list(range(count))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in zip(first.tolist(), second.tolist()):
        parent[root(a)] = root(b)
    fed = {root(node) for node in fixed}
    if not fed:
        fail("no feed point lies on the grid")
    unfed = sum(amps for node, amps in load.items() if root(node) not in fed)
    if unfed > 0:
        fail(f"{unfed * 1e3:.3f} mA of load sits on wires that no feed point reaches")

    free = numpy.array([node not in fixed and root(node) in fed for node in range(count)])
    index = numpy.full(count, -1)
    index[free] = numpy.arange(free.sum())
    size = int(free.sum())
    diagonal = numpy.zeros(size)
    for ends in (first, second):
        mask = free[ends]
        diagonal += numpy.bincount(index[ends[mask]], conductance[mask], size)
    both = free[first] & free[second]
    row, column, weight = index[first[both]], index[second[both]], conductance[both]
    current = numpy.zeros(size)
    for node, amps in load.items():
        if free[node]:
            current[index[node]] += amps

    def apply(vector):
        return (diagonal * vector - numpy.bincount(row, weight * vector[column], size)
                - numpy.bincount(column, weight * vector[row], size))

    # conjugate gradients with a diagonal preconditioner
    drop = numpy.zeros(size)
    residual = current.copy()
    step = residual / diagonal
    direction = step.copy()
    product = residual @ step
    target = tolerance * numpy.linalg.norm(current)
    for iteration in range(limit):
        if numpy.linalg.norm(residual) <= target:
            break
        image = apply(direction)
        alpha = product / (direction @ image)
        drop += alpha * direction
        residual -= alpha * image
        step = residual / diagonal
        following = residual @ step
        direction = step + following / product * direction
        product = following
    else:
        fail(f"the solution did not converge in {limit} iterations")
    result = numpy.zeros(count)
    result[free] = drop
    return result, iteration


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grid")
    parser.add_argument("--placed", help="database whose standard cells give the load positions")
    parser.add_argument("--power", help="sign-off's power/instances.tsv for the cells' and macros' power")
    parser.add_argument("--cells-mw", type=float, default=16.14, help="standard-cell power without a table")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                        help="power added to each instance of a macro, as sign-off's [power] macro_mw")
    parser.add_argument("--feed", choices=["pins", "points", "points-top", "m7-held"], default="pins")
    parser.add_argument("--scale", action="append", default=[], metavar="LAYER=FACTOR",
                        help="conductance of a layer or cut layer multiplied by a factor")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--period-ns", type=float, default=1.111)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    args = parser.parse_args(sys.argv[1:])

    sheets = sheet_resistances(os.path.join(args.platform, "rcx_patterns.rules"))
    cuts = cut_resistances(os.path.join(args.platform, "setRC.tcl"))
    scale = {layer: float(factor) for layer, factor in (item.split("=") for item in args.scale)}
    extra = {master: float(mw) for master, mw in (item.split("=") for item in args.macro_mw)}
    print("grid_model: sheet resistance " + ", ".join(f"{layer} {sheets[layer]:.4f}" for layer in LAYERS)
          + " ohm, cut " + ", ".join(f"{cut} {cuts[cut]:.1f}" for cut in CUTS) + " ohm")

    block = read_block(args.grid)
    table = {}
    if args.power:
        if not os.path.isfile(args.power):
            fail(f"no power table at {args.power}")
        with open(args.power) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
                fail(f"{args.power} has an unknown header")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    fail(f"{args.power} line {number} has {len(fields)} fields")
                table[plain(fields[0])] = float(fields[-1])

    # loads in A at the supply
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if table:
            if plain(inst.getName()) not in table:
                fail(f"the power table has no macro {inst.getName()}")
            watts = table[plain(inst.getName())]
        else:
            library = os.path.join(args.platform, "lib/NLDM", master.getName() + ".lib")
            watts = liberty_mw(library, args.period_ns) / 1000.0
        watts += extra.get(master.getName(), 0.0) / 1000.0
        box = inst.getBBox()
        macros.append((inst.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), watts / args.volts))
    if not macros:
        fail(f"{args.grid} has no macros")
    cells = None
    cell_watts = args.cells_mw / 1000.0
    if args.placed:
        placed = read_block(args.placed)
        cells = []
        area = 0
        for inst in placed.getInsts():
            master = inst.getMaster()
            if master.isBlock() or PHYSICAL.match(master.getName()) or not inst.isPlaced():
                continue
            box = inst.getBBox()
            if table:
                watts = table.get(plain(inst.getName()))
                if watts is None:
                    fail(f"the power table has no cell {inst.getName()}")
            else:
                watts = box.getDX() * box.getDY()
                area += watts
            cells.append([(box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, watts])
        if not cells:
            fail(f"{args.placed} has no placed cells")
        if not table:
            for cell in cells:
                cell[2] *= cell_watts / area
        cell_watts = sum(cell[2] for cell in cells)
        for cell in cells:
            cell[2] /= args.volts
    macro_watts = sum(amps for name, box, amps in macros) * args.volts
    print(f"grid_model: macros {macro_watts * 1e3:.2f} mW, cells {cell_watts * 1e3:.2f} mW, "
          f"{(macro_watts + cell_watts) / args.volts * 1e3:.1f} mA a rail at {args.volts} V")

    for net_name in args.nets.split(","):
        mesh, fixed, taps, units = build(block, net_name, sheets, cuts, scale, args.feed)
        load, core = spread(taps, macros, cells, units, 5.4)
        if cells is None:
            for x, y, node in core:
                load[node] += cell_watts / args.volts / len(core)
        drop, iterations = solve(mesh, fixed, load)
        worst = int(numpy.argmax(drop))
        layer, x, y = mesh.where[worst]
        total = sum(load.values())
        print(f"grid_model: {net_name} fed at {len(fixed)} nodes ({args.feed}), {len(mesh.where)} nodes, "
              f"{iterations} iterations, {total * 1e3:.1f} mA, worst {drop[worst] * 1e3:.2f} mV "
              f"({100 * drop[worst] / args.volts:.2f}%) at {layer} {x / units:.2f} {y / units:.2f}")


if __name__ == "__main__":
    main()
