"""Holds a placed database and the flow's settings to the floorplan and scan
targets of the plan. Runs under openroad -python:

    openroad -no_init -exit -python scripts/check_floorplan.py --odb DB --config flow/config.mk

Prints one line a check and ends with FLOORPLAN PASS or FLOORPLAN FAIL (exit 1).
A check that cannot be made counts as failed.
"""
import argparse
import math
import re
import sys

import odb

MACRO_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
ROW_HEIGHT = 3.78
TRACK_PITCH = 0.42
TRACK_SHARE = 0.7
PIN_BAND = 38.825
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SCAN_MASTERS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
CLOCK_THROUGH = {"A": "X", "CLK": "GCLK", "A0": "X", "A1": "X"}

failures = []


def check(name, ok, detail=""):
    print(f"{'pass' if ok else 'FAIL'}  {name}{'  ' + detail if detail else ''}")
    if not ok:
        failures.append(name)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def pin_box(bterm, dbu):
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            return shape.getTechLayer().getName(), box_um(shape, dbu)
    return None, None


def edge_of(box, die):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), x, y


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def through_buffers(net):
    """The nets that a net reaches through buffers and delay cells, itself first."""
    reached = [net]
    index = 0
    while index < len(reached):
        for iterm in reached[index].getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_buffer(inst):
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None and out.getNet() not in reached:
                        reached.append(out.getNet())
        index += 1
    return reached


def source_net(net):
    """The net that a net is buffered from, through buffers and delay cells."""
    seen = set()
    while net.getName() not in seen:
        seen.add(net.getName())
        driver = net_driver(net)
        if driver is None or not is_buffer(driver.getInst()):
            return net
        net = driver.getInst().findITerm("A").getNet()
    return net


def clock_source(iterm):
    """Follows a clock pin back through buffers, inverters, gates and muxes to a port."""
    seen = set()
    net = iterm.getNet()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = net_driver(net)
        if driver is None:
            return None
        inst = driver.getInst()
        inputs = [it for it in inst.getITerms() if it.isInputSignal() and it.getNet() is not None]
        names = {it.getMTerm().getName(): it for it in inputs}
        for pin in ("CLK", "A", "A0"):
            if pin in names:
                net = names[pin].getNet()
                break
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--synchronizers", help="synthesis' list of synchronizer instances")
    args = parser.parse_args()

    settings = read_settings(args.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # outline
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check("outline aspect about 1.6", 1.5 <= aspect <= 1.7, f"{aspect:.3f}")

    # keep-out
    fraction_x, fraction_y = (float(v) for v in settings["KEEPOUT_FRACTION"].split())
    blockages = [box_um(b.getBBox(), dbu) for b in block.getBlockages() if not b.isSoft()]
    keepout = None
    for b in blockages:
        if abs(b[2] - die[2]) < 0.01 and abs(b[3] - die[3]) < 0.01:
            keepout = b
    check("keep-out blockage at the north-east corner", keepout is not None)
    if keepout is None:
        keepout = (die[2], die[3], die[2], die[3])
    width = core[2] - keepout[0]
    height = core[3] - keepout[1]
    check("keep-out width is its share of the core",
          abs(width - fraction_x * core_width) <= 0.48, f"{width:.2f} um of {core_width:.2f}")
    check("keep-out height is its share of the core",
          abs(height - fraction_y * core_height) <= ROW_HEIGHT, f"{height:.2f} um of {core_height:.2f}")
    blocked = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
               if box_um(o.getBBox(), dbu) == keepout}
    check("keep-out blocks Metal1 to Metal5", SIGNAL_LAYERS <= blocked, " ".join(sorted(blocked)))
    check("keep-out leaves TopMetal1 and TopMetal2 open", not blocked & {"TopMetal1", "TopMetal2"})
    rows = [r.getName() for r in block.getRows() if overlaps(box_um(r.getBBox(), dbu), keepout)]
    check("no row in the keep-out", not rows, f"{len(rows)} rows")
    # centres, so that a global placement (before legalization) is judged too
    cells = []
    for inst in block.getInsts():
        box = box_um(inst.getBBox(), dbu)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if inst.isPlaced() and keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]:
            cells.append(inst.getName())
    check("no cell in the keep-out", not cells, ", ".join(cells[:3]))
    straps = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for wire in net.getSWires():
                for shape in wire.getWires():
                    if not shape.isVia() and overlaps(box_um(shape, dbu), keepout):
                        straps.append(shape.getTechLayer().getName())
    check("no grid strap in the keep-out", not straps, ", ".join(sorted(set(straps))))

    # macros and utilization
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    check("six macros", len(macros) == 6 and all(m.getMaster().getName() == MACRO_MASTER for m in macros),
          str(len(macros)))
    macro_area = sum((m.getMaster().getWidth() / dbu) * (m.getMaster().getHeight() / dbu) for m in macros)
    free = core_width * core_height - width * height
    planned = float(settings.get("CELL_AREA_UM2", "0"))
    planned_util = (planned + macro_area) / free
    check("outline sized at 52% for the planned cell area", abs(planned_util - 0.52) <= 0.005,
          f"{100 * planned_util:.1f}%")
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() / dbu / dbu
                    for i in block.getInsts() if not i.getMaster().isBlock()
                    and not i.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap")))
    placed_util = (cell_area + macro_area) / free
    check("placed utilization within 60% of the core less the keep-out", placed_util <= 0.60,
          f"{100 * placed_util:.1f}% ({cell_area:.0f} um2 of cells)")

    # macro pairs: one position group each, lower mirrored, pin edges facing a sized channel
    channel = float(settings["MACRO_CHANNEL"])
    groups = {}
    for m in macros:
        groups.setdefault(m.getName().split(".")[0], []).append(m)
    check("three position groups of two macros", len(groups) == 3 and all(len(g) == 2 for g in groups.values()))
    pairs = []
    for name, members in sorted(groups.items()):
        if len(members) != 2:
            continue
        lower, upper = sorted(members, key=lambda m: m.getBBox().yMin())
        lb, ub = box_um(lower.getBBox(), dbu), box_um(upper.getBBox(), dbu)
        check(f"{name}: lower macro mirrored, upper not",
              lower.getOrient() == "MX" and upper.getOrient() == "R0", f"{lower.getOrient()} {upper.getOrient()}")
        check(f"{name}: macros stacked", abs(lb[0] - ub[0]) < 0.01)
        gap = ub[1] - lb[3]
        nets = set()
        for m in members:
            for iterm in m.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                if iterm.isInputSignal():
                    net = source_net(net)
                driver = net_driver(net)
                if driver is not None and "tie" in driver.getInst().getMaster().getName():
                    continue
                nets.add(net.getName())
        needed = len(nets) / (TRACK_SHARE * 2) * TRACK_PITCH
        check(f"{name}: channel holds its wires at 70% of Metal3 and Metal5",
              gap >= needed - ROW_HEIGHT, f"{gap:.1f} um for {len(nets)} nets, {needed:.1f} um needed")
        check(f"{name}: channel as set", abs(gap - channel) <= ROW_HEIGHT, f"{gap:.1f} um, setting {channel}")
        pairs.append((name, lb, ub))
    column = sorted((p for p in pairs if abs(p[1][0] - core[0]) < 0.5), key=lambda p: -p[1][1])
    check("three pairs as a column at the west edge", len(column) == 3)
    check("column reaches the north edge", bool(column) and
          core[3] - max(p[2][3] for p in column) <= ROW_HEIGHT)
    for upper, lower in zip(column, column[1:]):
        gap = upper[1][1] - lower[2][3]
        check(f"no row between {upper[0]} and {lower[0]}", gap < ROW_HEIGHT + 4.0, f"{gap:.2f} um")
    column_bottom = min(p[1][1] for p in column) if column else core[1]
    column_east = max(p[1][2] for p in column) if column else core[0]
    check("strip below the column for the fft pins", column_bottom - core[1] >= 30,
          f"{column_bottom - core[1]:.1f} um")
    bist_x0 = column_east + 20
    bist_x1 = bist_x0 + 600

    # no signal net reaches into two pairs, so none must cross a macro
    regions = [(lb[1] - 2.0, ub[3] + 2.0) for _, lb, ub in column]

    def pair_of(iterm):
        found, x, y = iterm.getAvgXY()
        if not found:
            x, y = iterm.getInst().getLocation()
        x, y = x / dbu, y / dbu
        if x > column_east:
            return None
        return next((index for index, (low, high) in enumerate(regions) if low <= y <= high), None)

    crossing = []
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        iterms = net.getITerms()
        if any(i.getMTerm().getName() in ("CLK", "A_CLK", "A_BIST_CLK") for i in iterms):
            continue
        touched = {pair_of(i) for i in iterms} - {None}
        if len(touched) > 1:
            crossing.append(net.getName())
    check("no signal net with pins in two macro pairs", not crossing,
          f"{len(crossing)} nets, such as {', '.join(crossing[:3])}" if crossing else "")

    # pin sides
    rules = [
        ("fft_", "west", lambda x, y: y < column_bottom),
        ("eq_", "east", lambda x, y: y < keepout[1]),
        ("bist_", "south", lambda x, y: bist_x0 <= x <= bist_x1),
        ("ahb_", "south", lambda x, y: x > bist_x1),
        ("irq", "south", lambda x, y: x > bist_x1),
        ("scan_", "south", lambda x, y: x > bist_x1),
        ("test_mode", "south", lambda x, y: x > bist_x1),
        ("hclk", "south", lambda x, y: x > bist_x1),
        ("hresetn", "south", lambda x, y: x > bist_x1),
        ("clk", "north", lambda x, y: x < keepout[0]),
        ("rst_n", "north", lambda x, y: x < keepout[0]),
    ]
    misplaced = []
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        layer, box = pin_box(bterm, dbu)
        if box is None:
            misplaced.append(f"{name} unplaced")
            continue
        layers.add(layer)
        edge, x, y = edge_of(box, die)
        rule = next((r for r in rules if name == r[0] or name.startswith(r[0]) and r[0].endswith("_")), None)
        if rule is None or edge != rule[1] or not rule[2](x, y):
            misplaced.append(f"{name} {edge} ({x:.0f}, {y:.0f})")
        if overlaps((box[0] - 0.5, box[1] - 0.5, box[2] + 0.5, box[3] + 0.5), keepout):
            misplaced.append(f"{name} on the keep-out")
    check("every pin on its edge and span", not misplaced, ", ".join(misplaced[:4]))
    check("signal pins on Metal2 and Metal3", layers <= {"Metal2", "Metal3"}, " ".join(sorted(layers)))

    # routing layers: settings and database
    fastroute = open(settings["FASTROUTE_TCL"].replace("$(FLOW_DIR)", args.config.rsplit("/", 1)[0])).read()
    check("signals routed on Metal2 to Metal5", "-signal Metal2-Metal5" in fastroute)
    check("no routing layer setting above Metal5",
          settings.get("MAX_ROUTING_LAYER", "Metal5") == "Metal5" and "TopMetal" not in fastroute)
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    supply_layers |= {s.getTechLayer().getName() for s in pin.getBoxes()}
            for wire in net.getSWires():
                for shape in wire.getWires():
                    if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal2":
                        supply_layers.add("TopMetal2 strap")
    check("supply pins on TopMetal1 only, TopMetal2 left to the chip", supply_layers == {"TopMetal1"},
          " ".join(sorted(supply_layers)))

    # macro grid: every Metal4 supply stripe crossed by a Metal5 strap of its net
    straps = {"VDD": [], "VSS": []}
    for name in straps:
        net = block.findNet(name)
        if net is None:
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "Metal5":
                    straps[name].append(box_um(shape, dbu))
    uncrossed = []
    stripes = 0
    band_pairs = 0
    for m in macros:
        mb = box_um(m.getBBox(), dbu)
        band = (mb[0], mb[3] - PIN_BAND, mb[2], mb[3]) if m.getOrient() == "MX" else (mb[0], mb[1], mb[2], mb[1] + PIN_BAND)
        in_band = {n: any(overlaps(s, band) and s[1] >= band[1] and s[3] <= band[3] for s in straps[n]) for n in straps}
        band_pairs += all(in_band.values())
        for mterm in m.getMaster().getMTerms():
            if mterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = "VSS" if mterm.getSigType() == "GROUND" else "VDD"
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer().getName() != "Metal4":
                        continue
                    x0, x1 = mb[0] + shape.xMin() / dbu, mb[0] + shape.xMax() / dbu
                    if m.getOrient() == "MX":
                        y0, y1 = mb[3] - shape.yMax() / dbu, mb[3] - shape.yMin() / dbu
                    else:
                        y0, y1 = mb[1] + shape.yMin() / dbu, mb[1] + shape.yMax() / dbu
                    stripe = (x0, y0, x1, y1)
                    stripes += 1
                    if not any(overlaps(s, stripe) for s in straps[net]):
                        uncrossed.append(f"{m.getName()}/{mterm.getName()} at x {stripe[0]:.1f}")
    check("every macro supply stripe crossed by a strap", not uncrossed and stripes > 0,
          f"{stripes} stripes, {len(uncrossed)} uncrossed {', '.join(uncrossed[:2])}")
    check("a VDD and VSS strap inside each pin-edge band", band_pairs == len(macros) and bool(macros),
          f"{band_pairs} of {len(macros)}")

    # scan chains
    prefixes = []
    if args.synchronizers:
        prefixes = [l.strip() for l in open(args.synchronizers) if l.strip()]
    check("synchronizer list read", bool(prefixes), f"{len(prefixes)} instances")
    scan_cells = {i.getName(): i for i in block.getInsts() if i.getMaster().getName() in SCAN_MASTERS}
    on_chain = set()
    lengths = []
    for index in range(8):
        port = block.findBTerm(f"scan_in[{index}]")
        out = block.findBTerm(f"scan_out[{index}]")
        if port is None or out is None or port.getNet() is None:
            check(f"chain {index} has its ports", False)
            continue
        net = port.getNet()
        chain = []
        clocks = set()
        while True:
            following = [it.getInst() for reached in through_buffers(net) for it in reached.getITerms()
                         if it.getMTerm().getName() == "SCD" and it.getInst().getName() in scan_cells]
            if len(following) != 1:
                break
            inst = following[0]
            if inst.getName() in on_chain or len(chain) > len(scan_cells):
                break
            chain.append(inst)
            on_chain.add(inst.getName())
            clocks.add(clock_source(inst.findITerm("CLK")))
            net = inst.findITerm("Q").getNet()
            if net is None:
                break
        reaches = net is not None and out.getNet() in through_buffers(net)
        expected = "hclk" if index == 7 else "clk"
        lengths.append(len(chain))
        check(f"chain {index}: {len(chain)} flip-flops from scan_in to scan_out on {expected}",
              bool(chain) and reaches and clocks == {expected}, " ".join(sorted(str(c) for c in clocks)))
        if chain:
            last = chain[-1].getName()
            check(f"chain {index} ends off the synchronizers",
                  not any(last.replace("\\", "").startswith(p) for p in prefixes), last)
    check("every scan flip-flop on a chain", on_chain == set(scan_cells),
          f"{len(scan_cells) - len(on_chain)} off the chains")
    core_lengths = lengths[:7]
    check("chains 0 to 6 balanced", bool(core_lengths) and max(core_lengths) - min(core_lengths) <= 1,
          " ".join(map(str, core_lengths)))
    scanned_syncs = [n for n in scan_cells if any(n.replace("\\", "").startswith(p) for p in prefixes)]
    check("no synchronizer flip-flop scanned", not scanned_syncs, ", ".join(scanned_syncs[:3]))

    print("FLOORPLAN FAIL" if failures else "FLOORPLAN PASS")
    sys.exit(1 if failures else 0)


main()
