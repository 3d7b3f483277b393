#!/usr/bin/env python3
"""Hold a level's placed database and flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

TARGETS = {
    "cgra_cluster": {
        "utilization_pct": 54.0,
        "top_layer": "M6",
        "supply_layer": "M6",
        "chains_from": "CLUSTER_CHAINS",
        "placed": "3_3_place_gp.odb",
    },
    "cgra_tile": {
        "utilization_pct": 52.0,
        "top_layer": "M7",
        "supply_layer": "M9",
        "chains_from": "TILE_CHAINS",
        "placed": "3_place.odb",
        "aspect": 1.3,
        "cluster_channel_um": 12.0,
    },
}

# Placement repair adds buffers to the starting utilization, and taps are
# counted from the placed rows, so the figure may move this far.
UTILIZATION_TOLERANCE_PCT = 3.0
ASPECT_TOLERANCE = 0.1
MAX_CHAIN_LENGTH = 1600
ROTATED = {"R90", "R270", "MXR90", "MYR90"}
SRAM_PREFIX = "fakeram"

SETTING = re.compile(r"^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$")
INCLUDE = re.compile(r"^-?include\s+(.+)$")
HERE = "$(dir $(lastword $(MAKEFILE_LIST)))"


class CheckError(Exception):
    pass


def read_settings(path, settings=None):
    """Assignments of a flow's make file and of the files it includes; any other construct is refused."""
    if not path.is_file():
        raise CheckError(f"missing flow settings {path}")
    settings = {} if settings is None else settings
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if lines and lines[-1][1].endswith("\\"):
            lines[-1] = (lines[-1][0], lines[-1][1][:-1] + " " + line.strip())
        else:
            lines.append((number, line))
    for number, line in lines:
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        include = INCLUDE.match(text)
        if include:
            target = include.group(1).strip()
            if target.startswith(HERE):
                included = path.parent / target[len(HERE):]
            elif "$" not in target:
                included = ROOT / target
            else:
                raise CheckError(f"{path}:{number}: cannot resolve include {target!r}")
            read_settings(included.resolve(), settings)
            continue
        match = SETTING.match(text)
        if not match:
            raise CheckError(f"{path}:{number}: cannot parse setting {line.strip()!r}")
        name, operator, value = match.groups()
        if operator == "+=" and name in settings:
            settings[name] = f"{settings[name]} {value.strip()}"
        elif operator != "?=" or name not in settings:
            settings[name] = value.strip()
    return settings


def package_constant(name):
    path = ROOT / "rtl" / "cgra_pkg.sv"
    if not path.is_file():
        raise CheckError(f"missing {path}")
    values = {}
    for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", path.read_text()):
        expression = match.group(2)
        for known, value in values.items():
            expression = re.sub(rf"\b{known}\b", str(value), expression)
        if re.fullmatch(r"[0-9+*() ]+", expression):
            values[match.group(1)] = eval(expression)
    if name not in values:
        raise CheckError(f"cannot read {name} from {path}")
    return values[name]


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {self.level}:{name}  {detail}")
        if not passed:
            self.failures += 1


# database helpers

def microns(block, value):
    return value / block.getDefUnits()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST") or master.getName().startswith("TAPCELL")


def is_filler(master):
    return master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP"))


def pin_boxes(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append(box)
    return boxes


def single_input_cell(inst):
    """Buffers and inverters that repair may put into a chain or a clock net."""
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB", "CKINV"))


def signal_iterms(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() == "SIGNAL" and iterm.getIoType() == io_type]


def clock_root(iterm, seen=None):
    """The port, or the macro pin, that a clock pin's net comes from."""
    seen = seen or set()
    net = iterm.getNet()
    if net is None or net.getName() in seen:
        return None
    seen.add(net.getName())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for driver in net.getITerms():
        if driver.getIoType() != "OUTPUT":
            continue
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            return clock_root(inst.findITerm("CLK"), seen)
        if single_input_cell(inst):
            inputs = signal_iterms(inst, "INPUT")
            return clock_root(inputs[0], seen) if len(inputs) == 1 else None
        return f"{inst.getName()}/{driver.getMTerm().getName()}"
    return None


def next_in_chain(net, depth=0):
    """The scan_out port, scan flop or cluster chain that a chain net feeds, through
    up to twelve buffers; a scan pin on the net itself wins over one behind a buffer."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            return "end", bterm
    inputs = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
    for iterm in inputs:
        if iterm.getMTerm().getName() == "SI":
            return "flop", iterm
    for iterm in inputs:
        if iterm.getInst().getMaster().getName() == "cgra_cluster" and iterm.getMTerm().getName().startswith("scan_in"):
            return "cluster", iterm
    if depth < 12:
        for iterm in inputs:
            inst = iterm.getInst()
            outputs = signal_iterms(inst, "OUTPUT")
            if single_input_cell(inst) and len(outputs) == 1 and outputs[0].getNet() is not None:
                found = next_in_chain(outputs[0].getNet(), depth + 1)
                if found is not None:
                    return found
    return None


def trace_chain(block, start):
    """Flops and cluster segments from a scan_in port to the scan_out port that it reaches."""
    flops = []
    segments = []
    net = start.getNet()
    visited = set()
    while net is not None and net.getName() not in visited:
        visited.add(net.getName())
        found = next_in_chain(net)
        if found is None:
            break
        kind, term = found
        if kind == "end":
            return flops, segments, term.getName()
        inst = term.getInst()
        if kind == "flop":
            flops.append(inst)
            following = inst.findITerm("QN") or inst.findITerm("Q")
        else:
            segments.append(inst)
            following = inst.findITerm(term.getMTerm().getName().replace("scan_in", "scan_out"))
        net = following.getNet() if following is not None else None
    return flops, segments, None


# checks

def check_utilization(report, block, targets):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = taps = macros = partitions = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in TARGETS:
            partitions += area_um2(block, master)
        elif is_macro(inst):
            macros += area_um2(block, master)
        elif is_tap(master):
            taps += area_um2(block, master)
        elif not is_filler(master):
            cells += area_um2(block, master)
    own_area = core_area - partitions
    if own_area <= 0:
        raise CheckError("the partitions cover the whole core")
    value = 100.0 * (cells + taps + macros) / own_area
    target = targets["utilization_pct"]
    where = "own area outside the partitions" if partitions else "core"
    report.item("utilization", abs(value - target) <= UTILIZATION_TOLERANCE_PCT,
                f"{value:.1f}% of the {where} ({own_area:.0f} um2), target {target:.0f}% +- {UTILIZATION_TOLERANCE_PCT:.0f}")


def check_outline(report, block, targets):
    if "aspect" not in targets:
        return
    lx, ly, ux, uy = box_um(block, block.getDieArea())
    width, height = ux - lx, uy - ly
    aspect = width / height
    report.item("outline", width > height and abs(aspect - targets["aspect"]) <= ASPECT_TOLERANCE,
                f"die {width:.1f} x {height:.1f} um, {aspect:.2f} to 1, long edge {'south' if width > height else 'west'}")


def platform_default(name):
    """A setting that the level leaves to the platform, from the platform's own assignment."""
    path = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "config.mk"
    if not path.is_file():
        raise CheckError(f"missing platform settings {path}")
    match = re.search(rf"^export\s+{name}\s*\?=\s*(\S+)\s*$", path.read_text(), re.MULTILINE)
    if not match:
        raise CheckError(f"cannot read {name} from {path}")
    return match.group(1)


def halo(settings, name):
    value = settings.get(name) or platform_default(name)
    try:
        return float(value)
    except ValueError:
        raise CheckError(f"cannot parse {name} = {value!r}")


def legalized(block):
    """True once every standard cell stands on a row site, which global placement alone does not give."""
    rows = [(row.getBBox().yMin(), row.getBBox().xMin(), row.getSite().getWidth()) for row in block.getRows()]
    edges = {y: (x, width) for y, x, width in rows}
    for inst in block.getInsts():
        if is_macro(inst) or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        if y not in edges or (x - edges[y][0]) % edges[y][1]:
            return False
    return True


def overlaps(box, zone):
    lx, ly, ux, uy = box
    zx, zy, zux, zuy = zone
    return lx < zux - 1e-3 and ux > zx + 1e-3 and ly < zuy - 1e-3 and uy > zy + 1e-3


def check_keepouts(report, block, settings, legal):
    halo_x = halo(settings, "MACRO_ROWS_HALO_X")
    halo_y = halo(settings, "MACRO_ROWS_HALO_Y")
    zones = []
    for inst in block.getInsts():
        if is_macro(inst):
            lx, ly, ux, uy = box_um(block, inst.getBBox())
            zones.append((inst.getName(), (lx - halo_x, ly - halo_y, ux + halo_x, uy + halo_y)))
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            zones.append(("blockage", box_um(block, blockage.getBBox())))

    # The rows carry the keep-outs into placement, and once the cells are
    # legalized they must keep them too.
    intruders = []
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        intruders.extend(f"row {row.getName()} in {name}" for name, zone in zones if overlaps(box, zone))
    if legal:
        for inst in block.getInsts():
            if is_macro(inst) or is_tap(inst.getMaster()) or not inst.isPlaced():
                continue
            box = box_um(block, inst.getBBox())
            intruders.extend(f"{inst.getName()} in {name}" for name, zone in zones if overlaps(box, zone))
    report.item("keepouts", not intruders,
                f"{len(zones)} macro halos of {halo_x:g} x {halo_y:g} um and hard blockages; "
                + (f"{len(intruders)} rows or cells inside, first {intruders[0]}" if intruders else
                   "no row inside" + (" and no cell" if legal else ", cells not legalized yet")))


def check_channels(report, block, targets, legal):
    if "cluster_channel_um" not in targets:
        return
    clusters = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "cgra_cluster":
            clusters[inst.getName().rsplit("/", 1)[-1]] = box_um(block, inst.getBBox())
    if sorted(clusters) != [f"u_cluster{index}" for index in range(4)]:
        raise CheckError(f"found clusters {sorted(clusters)}, expected u_cluster0 to u_cluster3")
    gaps = []
    channels = []
    for lower, upper in (("u_cluster0", "u_cluster1"), ("u_cluster2", "u_cluster3")):
        lower_box, upper_box = clusters[lower], clusters[upper]
        gaps.append(upper_box[1] - lower_box[3])
        channels.append((max(lower_box[0], upper_box[0]), lower_box[3], min(lower_box[2], upper_box[2]), upper_box[1]))

    # A plain channel holds no logic. Its soft blockage lets repair put taps
    # and buffers there, for the wires along the cluster edges.
    occupants = []
    for lx, ly, ux, uy in channels if legal else []:
        for inst in block.getInsts():
            ix, iy, iux, iuy = box_um(block, inst.getBBox())
            if is_macro(inst) or is_tap(inst.getMaster()) or single_input_cell(inst):
                continue
            if ix < ux - 1e-3 and iux > lx + 1e-3 and iy < uy - 1e-3 and iuy > ly + 1e-3:
                occupants.append(inst.getName())
    limit = targets["cluster_channel_um"]
    report.item("channels", all(0 < gap <= limit + 1e-3 for gap in gaps) and not occupants,
                f"between the clusters of each column {', '.join(f'{gap:.3f}' for gap in gaps)} um, at most {limit:g}"
                + (f"; {len(occupants)} logic cells inside, first {occupants[0]}" if occupants else
                   ", no logic inside" if legal else ", cells not legalized yet"))


def edge_of(box, outline, tolerance=0.05):
    lx, ly, ux, uy = box
    olx, oly, oux, ouy = outline
    if abs(ly - oly) <= tolerance:
        return "south"
    if abs(uy - ouy) <= tolerance:
        return "north"
    if abs(lx - olx) <= tolerance:
        return "west"
    if abs(ux - oux) <= tolerance:
        return "east"
    return "inside"


def expected_stream_order():
    order = []
    for lane in range(32):
        for bus in ("s_axis_tdata", "m_axis_tdata"):
            order.extend(f"{bus}[{bit}]" for bit in range(8 * lane, 8 * lane + 8))
    return order


def check_tile_pins(report, block):
    outline = box_um(block, block.getDieArea())
    sides = {}
    west_x = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        boxes = pin_boxes(bterm)
        if not boxes:
            sides[bterm.getName()] = "unplaced"
            continue
        box = box_um(block, boxes[0])
        sides[bterm.getName()] = edge_of(box, outline)
        west_x[bterm.getName()] = box[0]
    wrong = []
    for name, side in sides.items():
        if re.match(r"[sm]_axis_", name):
            wanted = "south"
        elif re.match(r"(apb_|clk$|rst_n$|scan_|test_mode$)", name):
            wanted = "north"
        else:
            wanted = side
        if side != wanted:
            wrong.append(f"{name} {side}")
    report.item("pin_sides", not wrong,
                f"{len(sides)} ports; streams south, APB, clocks, resets and test north"
                + (f"; {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))

    order = expected_stream_order()
    missing = [name for name in order if name not in west_x]
    placed = sorted((name for name in order if name in west_x), key=lambda name: west_x[name])
    report.item("pin_order", not missing and placed == order,
                f"{len(order)} stream data pins, byte lanes interleaved, ingress ahead of egress, west to east"
                + (f"; {len(missing)} missing" if missing else "")
                + ("" if missing or placed == order else
                   f"; first out of order at {next(a for a, b in zip(placed, order) if a != b)}"))


def check_cluster_pins(report, block, level):
    outline = box_um(block, block.getDieArea())
    if level == "cgra_cluster":
        sides = {}
        for bterm in block.getBTerms():
            if bterm.getSigType() == "SIGNAL":
                boxes = pin_boxes(bterm)
                sides[bterm.getName()] = edge_of(box_um(block, boxes[0]), outline) if boxes else "unplaced"
        wrong = [f"{name} {side}" for name, side in sides.items() if side != "east"]
        report.item("pin_sides", not wrong,
                    f"{len(sides)} ports on the spine edge (east in R0)"
                    + (f"; {len(wrong)} elsewhere, first {wrong[0]}" if wrong else ""))
        return
    spine_x = (outline[0] + outline[2]) / 2
    wrong = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != "cgra_cluster":
            continue
        box = box_um(block, inst.getBBox())
        facing = "east" if box[2] <= spine_x else "west"
        for iterm in inst.getITerms():
            if iterm.getSigType() != "SIGNAL":
                continue
            side = edge_of(box_um(block, iterm.getBBox()), box, tolerance=0.5)
            if side != facing:
                wrong.append(f"{inst.getName()}/{iterm.getMTerm().getName()} {side}")
    report.item("cluster_pin_sides", not wrong,
                "every cluster pin on the edge that faces the spine"
                + (f"; {len(wrong)} elsewhere, first {wrong[0]}" if wrong else ""))


def check_orientation(report, block, level):
    wrong = []
    count = 0
    for inst in block.getInsts():
        if not is_macro(inst):
            continue
        count += 1
        name = inst.getName()
        orient = inst.getOrient()
        master = inst.getMaster().getName()
        if master.startswith(SRAM_PREFIX) and orient in ROTATED:
            wrong.append(f"{name} {orient}")
        if master == "cgra_cluster":
            wanted = "MY" if re.search(r"u_cluster[23]$", name) else "R0"
            if orient != wanted:
                wrong.append(f"{name} {orient}, wants {wanted}")
    report.item("orientation", not wrong and count > 0,
                f"{count} macros; no SRAM rotated" + (", east clusters MY" if level == "cgra_tile" else "")
                + (f"; {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))


def check_scan(report, block, targets):
    expected = package_constant(targets["chains_from"])
    starts = sorted((bterm for bterm in block.getBTerms()
                     if bterm.getName().startswith("scan_in") and bterm.getIoType() == "INPUT"),
                    key=lambda bterm: bterm.getName())
    problems = []
    on_chain = set()
    longest = 0
    for start in starts:
        flops, segments, end = trace_chain(block, start)
        if end is None:
            problems.append(f"{start.getName()} reaches no scan_out")
            continue
        longest = max(longest, len(flops))
        if len(flops) > MAX_CHAIN_LENGTH:
            problems.append(f"{start.getName()} holds {len(flops)} flops")
        roots = {clock_root(flop.findITerm("CLK")) for flop in flops}
        roots |= {clock_root(segment.findITerm("clk")) for segment in segments}
        if len(roots) != 1 or None in roots:
            problems.append(f"{start.getName()} has clocks {sorted(str(root) for root in roots)}")
        on_chain.update(flop.getName() for flop in flops)
    off_chain = [inst.getName() for inst in block.getInsts()
                 if inst.findITerm("SI") is not None and inst.getName() not in on_chain]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith(("DFFHQN", "DFFLQN"))]
    if plain:
        problems.append(f"{len(plain)} flops without scan, first {plain[0]}")
    report.item("scan", len(starts) == expected and not problems,
                f"{len(starts)} chains (wants {expected}), longest {longest} flops (at most {MAX_CHAIN_LENGTH}), {len(on_chain)} flops"
                + (f"; {problems[0]}" + (f" and {len(problems) - 1} more" if len(problems) > 1 else "") if problems else ""))


def check_layers(report, block, settings, targets):
    tech = block.getDataBase().getTech()

    def level_of(name):
        layer = tech.findLayer(name)
        if layer is None:
            raise CheckError(f"unknown layer {name!r} in the flow settings")
        return layer.getRoutingLevel()

    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if key not in settings:
            raise CheckError(f"the flow settings set no {key}")
    top = targets["top_layer"]
    setting_ok = settings["MAX_ROUTING_LAYER"] == top and level_of(settings["MIN_ROUTING_LAYER"]) >= 1
    high_pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                limit = targets["supply_layer"] if bterm.getSigType() in ("POWER", "GROUND") else top
                if layer.getRoutingLevel() > level_of(limit):
                    high_pins.append(f"{bterm.getName()} on {layer.getName()}")
    high_wires = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            limit = level_of(targets["supply_layer"])
            for swire in net.getSWires():
                for wire in swire.getWires():
                    layer = wire.getTechLayer()
                    if layer is not None and layer.getRoutingLevel() > limit:
                        high_wires.append(f"{net.getName()} on {layer.getName()}")
                        break
    supply_top = max((wire.getTechLayer().getRoutingLevel()
                      for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                      for swire in net.getSWires() for wire in swire.getWires()
                      if wire.getTechLayer() is not None), default=0)
    problems = high_pins + high_wires
    if supply_top < level_of(targets["supply_layer"]):
        problems.append(f"the supply grid ends on M{supply_top}, below {targets['supply_layer']}")
    report.item("routing_layers", setting_ok and not problems,
                f"signals {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']} (wants up to {top}), "
                f"supply up to M{supply_top} (wants {targets['supply_layer']})"
                + (f"; {problems[0]}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb", type=Path, help="placed database (default: the level's own, as its CI flow leaves it)")
    parser.add_argument("--config", type=Path, help="flow settings (default: flow/LEVEL/config.mk)")
    args = parser.parse_args()
    level = args.level
    targets = TARGETS[level]
    odb_path = args.odb or ROOT / "build" / "flow" / level / "results" / "asap7" / level / "base" / targets["placed"]
    config = args.config or ROOT / "flow" / level / "config.mk"

    report = Report(level)
    try:
        settings = read_settings(config)
        if not odb_path.is_file():
            raise CheckError(f"missing placed database {odb_path}")
        database = odb.dbDatabase.create()
        odb.read_db(database, str(odb_path))
        block = database.getChip().getBlock()
        if block.getName() != level:
            raise CheckError(f"{odb_path} holds {block.getName()}, not {level}")
        check_utilization(report, block, targets)
        check_outline(report, block, targets)
        legal = legalized(block)
        check_keepouts(report, block, settings, legal)
        check_channels(report, block, targets, legal)
        if level == "cgra_tile":
            check_tile_pins(report, block)
        check_cluster_pins(report, block, level)
        check_orientation(report, block, level)
        check_scan(report, block, targets)
        check_layers(report, block, settings, targets)
    except CheckError as error:
        print(f"FAIL  {level}: {error}")
        return 1
    print(f"check_floorplan {level}: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        # odb lives in OpenROAD's own interpreter: run again there.
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__, *sys.argv[1:]]
        try:
            sys.exit(subprocess.run(command, check=False).returncode)
        except FileNotFoundError:
            print("FAIL  check_floorplan: openroad is not on PATH")
            sys.exit(1)
    sys.exit(main())
