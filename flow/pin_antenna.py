# ---------------------------------------------------------------------------
# pin_antenna.py
# Antenna estimate of each macro and partition input, from the routed wires
# ---------------------------------------------------------------------------
#
# Run as: openroad -python -exit flow/pin_antenna.py, with
#   PIN_ANTENNA_DB      the database to read
#   PIN_ANTENNA_REPORT  the report to write: one line per input, worst first
#   PIN_ANTENNA_LIMIT   inputs whose estimate is above this are listed, one
#                       "INSTANCE PIN" a line, in PIN_ANTENNA_OVER
#   PIN_ANTENNA_PORTS   (optional) for a block's own database: a file with
#                       the antenna values of each input and output port,
#                       which flow/abstract.tcl writes into the abstract
#
# The kit's antenna rule, as the project's check applies it to the GDS, gives
# each gate a cumulative ratio: layer by layer from Metal1, the metal of that
# layer joined to the gate by the layers up to it, over the gate area joined
# so, and no layer counts from the first one whose island also holds a
# diffusion (a diode or a driver). check_antennas does not see a macro's own
# wire, and a partition's wire only through its abstract. This estimate
# takes, for each macro input, the routed wire and the pins of the net from
# the database, the island of the pin at each layer, and
#   - the macro's own cumulative ratio (ANTENNAMAXAREACAR of its abstract),
#   - the gate area of the macro pin (ANTENNAGATEAREA) and of any other gate
#     in the island,
#   - a diffusion: an antenna cell, a standard cell's output, or a pin with
#     ANTENNADIFFAREA in its abstract.
# Overlapping shapes are counted twice, so the estimate errs high. On the
# channel of release 1.3 it read 279.6, 263.8 and 239.5 for the three inputs
# that the check of the GDS read at 278.5, 262.3 and 238.4 (run 24).
# ---------------------------------------------------------------------------

import os
import sys

import odb
from openroad import Design, Tech

ROTATE = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
    "MYR90": lambda x, y: (-y, -x),
}


def box_rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def place(transform, x, y):
    dx, dy = transform.getOffset()
    x, y = ROTATE[transform.getOrient()](x, y)
    return (x + dx, y + dy)


def iterm_rects(iterm):
    """Routing-layer shapes of an instance pin, as (level, rect)."""
    transform = iterm.getInst().getTransform()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getRoutingLevel() == 0:
                continue
            corners = [place(transform, box.xMin(), box.yMin()), place(transform, box.xMax(), box.yMax())]
            shapes.append((layer.getRoutingLevel(),
                           (min(c[0] for c in corners), min(c[1] for c in corners),
                            max(c[0] for c in corners), max(c[1] for c in corners))))
    return shapes


def model_sum(entries):
    return sum(value for value, layer in entries)


def gate_area(iterm):
    model = iterm.getMTerm().getDefaultAntennaModel()
    return model_sum(model.getGateArea()) if model is not None else 0.0


def own_ratio(iterm, first):
    """The abstract's cumulative ratio of the pin's own wire: its largest
    ANTENNAMAXAREACAR on a layer below the first that joins a diffusion
    (all layers with none)."""
    model = iterm.getMTerm().getDefaultAntennaModel()
    if model is None:
        return 0.0
    values = [value for value, layer in model.getMaxAreaCAR()
              if first is None or layer is None or layer.getRoutingLevel() < first]
    return max(values or [0.0])


def is_diffusion(iterm):
    master = iterm.getInst().getMaster()
    if master.getType() == "CORE_ANTENNACELL":
        return True
    if master.isBlock():
        return model_sum(iterm.getMTerm().getDiffArea()) > 0
    return iterm.isOutputSignal()


def is_gate(iterm):
    return iterm.isInputSignal() and not is_diffusion(iterm)


class Net:
    """Metal shapes of one net with their owners, and the links of vias."""

    def __init__(self, net, dbu):
        self.dbu = dbu
        self.rects = []   # (level, rect, owner): owner an ITerm, a BTerm or None
        self.links = []
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    self.add_shape(shape)
        for iterm in net.getITerms():
            self.add_owned(iterm_rects(iterm), iterm)
        for bterm in net.getBTerms():
            shapes = []
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getRoutingLevel() > 0:
                        shapes.append((layer.getRoutingLevel(), box_rect(box)))
            self.add_owned(shapes, bterm)

    def add_shape(self, path_shape):
        shape = path_shape.shape
        if not shape.isVia():
            self.rects.append((path_shape.layer.getRoutingLevel(), box_rect(shape), None))
            return
        via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
        x, y = shape.getViaXY()
        first = None
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is None or layer.getRoutingLevel() == 0:
                continue
            rect = box_rect(box)
            self.rects.append((layer.getRoutingLevel(), (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), None))
            if first is None:
                first = len(self.rects) - 1
            else:
                self.links.append((first, len(self.rects) - 1))

    def add_owned(self, shapes, owner):
        first = None
        for level, rect in shapes:
            self.rects.append((level, rect, owner))
            if first is None:
                first = len(self.rects) - 1
            else:
                self.links.append((first, len(self.rects) - 1))

    def islands(self, top):
        """For each level up to top, the island of every shape of that level or below."""
        count = len(self.rects)
        parent = list(range(count))

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        by_level = {}
        for i, (level, rect, owner) in enumerate(self.rects):
            by_level.setdefault(level, []).append(i)
        result = {}
        for level in range(1, top + 1):
            same = sorted(by_level.get(level, []), key=lambda i: self.rects[i][1][0])
            # Shapes sorted by their left edge: each meets only those that start before it ends
            for n, a in enumerate(same):
                ra = self.rects[a][1]
                for b in same[n + 1:]:
                    rb = self.rects[b][1]
                    if rb[0] > ra[2]:
                        break
                    if touch(ra, rb):
                        parent[find(a)] = find(b)
            for a, b in self.links:
                if max(self.rects[a][0], self.rects[b][0]) == level:
                    parent[find(a)] = find(b)
            result[level] = [find(i) if self.rects[i][0] <= level else None for i in range(count)]
        return result


def owner_key(owner):
    return (owner.getObjectType(), owner.getId())


def estimate(shapes, start, top):
    """Cumulative ratio seen from the shapes of one pin (indices start) of a net.

    Returns (ratio, ratio by level, first level with a diffusion or None)."""
    islands = shapes.islands(top)
    start_level = min(shapes.rects[i][0] for i in start)
    by_level = {}
    total = 0.0
    for level in range(start_level, top + 1):
        island = islands[level]
        roots = {island[i] for i in start}
        members = [i for i in range(len(shapes.rects)) if island[i] in roots]
        owners = {}
        for i in members:
            owner = shapes.rects[i][2]
            if owner is not None:
                owners[owner_key(owner)] = owner
        terms = [o for o in owners.values() if isinstance(o, odb.dbITerm)]
        if any(is_diffusion(t) for t in terms):
            return total, by_level, level
        gates = sum(gate_area(t) for t in terms if is_gate(t))
        metal = sum(area(shapes.rects[i][1]) for i in members
                    if shapes.rects[i][0] == level and shapes.rects[i][2] is None)
        ratio = metal / shapes.dbu ** 2 / gates if gates > 0 else float("inf")
        by_level[level] = ratio
        total += ratio
    return total, by_level, None


def write_ports(block, dbu, top, names, path):
    """Antenna values of each signal port, for the block's abstract.

    An input gets the gate area of every gate on its net and, for each layer
    from the one below its own, the worst cumulative ratio over those gates
    up to that layer inside the block, the port counted as no diffusion. A
    port whose island at its own layer holds a diffusion gets the diffusion
    area of the cells there."""
    lines = []
    for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
        net = bterm.getNet()
        if net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        shapes = Net(net, dbu)
        port = [i for i, r in enumerate(shapes.rects) if r[2] is not None and owner_key(r[2]) == owner_key(bterm)]
        if not port:
            raise SystemExit("port %s has no shape" % bterm.getName())
        level = min(shapes.rects[i][0] for i in port)
        island = shapes.islands(level)[level]
        roots = {island[i] for i in port}
        joined = {}
        for i, (shape_level, rect, owner) in enumerate(shapes.rects):
            if owner is not None and island[i] in roots:
                joined[owner_key(owner)] = owner
        diffusion = sum(model_sum(o.getMTerm().getDiffArea()) for o in joined.values()
                        if isinstance(o, odb.dbITerm) and is_diffusion(o))
        gates = [t for t in net.getITerms() if is_gate(t)]
        gate_total = sum(gate_area(t) for t in gates)
        worst = {layer: 0.0 for layer in range(max(1, level - 1), top + 1)}
        for gate in gates:
            start = [i for i, r in enumerate(shapes.rects) if r[2] is not None and owner_key(r[2]) == owner_key(gate)]
            if not start or gate_area(gate) <= 0:
                continue
            by_level = estimate(shapes, start, top)[1]
            total = 0.0
            for layer in range(1, top + 1):
                total += by_level.get(layer, 0.0)
                if layer in worst:
                    worst[layer] = max(worst[layer], total)
        lines.append("%s %s %s %.4f %.4f %s" % (
            bterm.getName(), bterm.getIoType(), names[level], diffusion, gate_total,
            " ".join("%s:%.2f" % (names[layer], value) for layer, value in sorted(worst.items()))))
    with open(path, "w") as listing:
        listing.write("# port direction layer diffusion_area gate_area layer:cumulative_ratio...\n")
        for line in lines:
            listing.write(line + "\n")
    print("pin antenna: values of %d ports written to %s" % (len(lines), path))


def macro_inputs(block):
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or net.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            yield inst, iterm, net


def write_report(block, dbu, top, names, report_path, over_path, limit):
    """Estimate of every macro and partition input, worst first."""

    rows = []
    unknown = []
    for inst, iterm, net in macro_inputs(block):
        if gate_area(iterm) <= 0:
            # No gate area in the abstract: the pin can't be estimated
            unknown.append("%s/%s" % (inst.getName(), iterm.getMTerm().getName()))
            continue
        shapes = Net(net, dbu)
        start = [i for i, r in enumerate(shapes.rects) if r[2] is not None and owner_key(r[2]) == owner_key(iterm)]
        ratio, by_level, first = estimate(shapes, start, top)
        ratio += own_ratio(iterm, first)
        rows.append((ratio, inst.getName(), iterm.getMTerm().getName(), net.getName(),
                     names.get(first, "none"), own_ratio(iterm, first),
                     " ".join("%s %.1f" % (names[level], value) for level, value in sorted(by_level.items()))))
    rows.sort(key=lambda row: (-row[0], row[1], row[2]))

    # A buffer at the pin shortens the net's wire alone: an input whose
    # estimate is the macro's own ratio, its net's wire counting for
    # nothing, is reported and not listed.
    over = [row for row in rows if row[0] > limit and row[0] > row[5]]
    with open(report_path, "w") as report:
        report.write("macro and partition inputs estimated: %d\n" % len(rows))
        report.write("inputs without gate area in their abstract, not estimated: %d\n" % len(unknown))
        report.write("inputs over %.1f: %d\n" % (limit, len([row for row in rows if row[0] > limit])))
        report.write("of these, inputs whose net's wire counts: %d\n" % len(over))
        for row in rows:
            report.write("%8.1f  %s/%s  net %s  first diffusion: %s  (own %.1f, %s)\n" % row)
        for name in unknown:
            report.write("     n/a  %s\n" % name)
    with open(over_path, "w") as listing:
        for row in over:
            listing.write("%s %s\n" % (row[1], row[2]))
    print("pin antenna: %d inputs estimated, %d not, %d over %.1f (%d with a wire that counts), worst %.1f"
          % (len(rows), len(unknown), len([row for row in rows if row[0] > limit]), limit, len(over),
             rows[0][0] if rows else 0.0))



def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["PIN_ANTENNA_DB"])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    top = max(layer.getRoutingLevel() for layer in block.getTech().getLayers())
    names = {layer.getRoutingLevel(): layer.getName() for layer in block.getTech().getLayers()
             if layer.getRoutingLevel() > 0}
    if "PIN_ANTENNA_REPORT" in os.environ:
        write_report(block, dbu, top, names, os.environ["PIN_ANTENNA_REPORT"], os.environ["PIN_ANTENNA_OVER"],
                     float(os.environ["PIN_ANTENNA_LIMIT"]))
    if "PIN_ANTENNA_PORTS" in os.environ:
        write_ports(block, dbu, top, names, os.environ["PIN_ANTENNA_PORTS"])


main()
