"""Holds a placed database and the flow settings to the floorplan and scan targets.

Run inside OpenROAD: openroad -no_init -exit -python scripts/check_floorplan.py -- --config ... --synth ... --placed ...
"""

import argparse
import re
import sys

import odb

ASPECT = 2.0
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 0.5
FLUSH_UM = 0.1
GRID_UM = 0.005
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
STRAP_UM = 5.0
MAX_CHAIN_FLOPS = 450
CONTROLLERS = {"u_clock_core": "clk_core", "u_clock_fe": "clk_fe", "u_clock_reg": "clk_reg"}

FRAME_STORE = [f"u_frame_store.g_bank[{bank}].g_ram[{ram}].u_ram.u_macro" for bank in (0, 1) for ram in range(4)]
EAST_COLUMN = [
    "u_attribution.u_modem_ram.u_macro",
    "u_estimator.u_coef_ram.u_macro",
    "u_hypothesis.g_error_ram[0].u_ram.u_macro",
    "u_hypothesis.g_error_ram[1].u_ram.u_macro",
]
WEST_STACK = [f"u_ingest.u_energy_store.g_ram[{ram}].u_ram.u_macro" for ram in (0, 1)] + ["u_energy_fifo.u_ram.u_macro"]
EAST_STACK = [f"u_ingest.u_energy_store.g_ram[{ram}].u_ram.u_macro" for ram in (2, 3)] + ["u_window_fifo.u_ram.u_macro"]

misses = []
passes = []


def check(condition, item, detail):
    print(f"{'pass' if condition else 'MISS'}  {item}: {detail}")
    (passes if condition else misses).append(item)


# A miss stays open, not failed, while signoff/pending lists it under floorplan/ and the item's name with its colons
# as slashes (floorplan/outline/utilization), as for the other own checks; a listed item that is met fails.
def pending_key(item):
    return "floorplan/" + item.replace(":", "/")


def read_pending(path):
    rows = {}
    if path:
        for line in open(path):
            key, _, reason = line.strip().partition(" ")
            if key.startswith("floorplan/"):
                rows[key] = reason.strip()
    return rows


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"check_floorplan: can't read {path}")
    return database.getChip().getBlock()


def name_of(inst):
    return inst.getName().replace("\\", "")


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def outline(block, synth):
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    for label, (x0, y0, x1, y1) in (("die", die), ("core", core)):
        ratio = (x1 - x0) / (y1 - y0)
        check(abs(ratio - ASPECT) < 0.01 * ASPECT, f"outline:{label}",
              f"{x1 - x0:.3f} x {y1 - y0:.3f} um, {ratio:.3f}:1")

    synth_dbu = synth.getDbUnitsPerMicron()
    used = sum(area_um2(inst.getMaster(), synth_dbu) for inst in synth.getInsts())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * used / core_area
    check(UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT <= percent <= UTILIZATION_PCT, "outline:utilization",
          f"synthesized cells and macros {used:.0f} um2 over core {core_area:.0f} um2 = {percent:.2f}%")
    return core


def macros(block, core, settings, shift):
    dbu = block.getDbUnitsPerMicron()
    channel = float(settings["OBA_MACRO_CHANNEL"])
    keepout = float(settings["OBA_MACRO_KEEPOUT"])
    stack_gap = float(settings["OBA_MACRO_STACK_GAP"])
    # Macros are matched on part of their flattened names, so that units may nest.
    design = {name_of(inst): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    placed = {}
    for part in FRAME_STORE + EAST_COLUMN + WEST_STACK + EAST_STACK:
        found = [name for name in design if part in name]
        check(len(found) == 1, f"macros:found/{part}", f"{len(found)} instances")
        if len(found) == 1:
            placed[part] = design[found[0]]
    check(len(design) == len(placed), "macros:count", f"{len(design)} macros in the design, {len(placed)} planned")
    if len(placed) != len(FRAME_STORE + EAST_COLUMN + WEST_STACK + EAST_STACK):
        return
    if shift:
        part, distance = shift
        inst = placed[part]
        x, y = inst.getLocation()
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + int(float(distance) * dbu), y)
        inst.setPlacementStatus(status)
        print(f"note  moved {part} {distance} um east")
    boxes = {name: box_um(inst.getBBox(), dbu) for name, inst in placed.items()}
    orient = {name: inst.getOrient() for name, inst in placed.items()}

    # inside the core, and flush with each core edge or clear of it
    for name, (x0, y0, x1, y1) in boxes.items():
        gaps = [x0 - core[0], y0 - core[1], core[2] - x1, core[3] - y1]
        good = all(gap >= -FLUSH_UM and (gap <= FLUSH_UM or gap >= keepout) for gap in gaps)
        check(good, f"macros:core_edges/{name}", "gaps W S E N " + " ".join(f"{gap:.2f}" for gap in gaps))

    # between macros: abutted, stacked at the pin gap, or clear by the keep-out where they face each other
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x < -FLUSH_UM and gap_y < -FLUSH_UM:
                check(False, f"macros:overlap/{first}", f"overlaps {second}")
            elif gap_y < -FLUSH_UM and FLUSH_UM < gap_x < keepout:
                check(False, f"macros:keepout/{first}", f"{gap_x:.2f} um from {second}")
            elif gap_x < -FLUSH_UM and FLUSH_UM < gap_y < keepout and abs(gap_y - stack_gap) > GRID_UM:
                check(False, f"macros:keepout/{first}", f"{gap_y:.3f} um from {second}")

    # frame store: north row, pairs facing a channel, backs abutted, bank 0 west
    row = sorted(FRAME_STORE, key=lambda name: boxes[name][0])
    check(row == FRAME_STORE, "macros:frame_store_order", "bank 0 west of bank 1, macros in index order")
    check(all(abs(boxes[name][3] - core[3]) <= FLUSH_UM for name in FRAME_STORE), "macros:frame_store_north",
          "flush with the north core edge")
    lowest = min(boxes[name][1] for name in FRAME_STORE)
    others = [name for name in boxes if name not in FRAME_STORE and name not in EAST_COLUMN]
    alone = all(boxes[name][3] <= lowest + FLUSH_UM or boxes[name][2] <= boxes[row[0]][0] + FLUSH_UM for name in others)
    check(alone, "macros:frame_store_alone", "no other macro in the north row")
    for pair in range(4):
        east_facing, west_facing = row[2 * pair], row[2 * pair + 1]
        width = boxes[west_facing][0] - boxes[east_facing][2]
        check(orient[east_facing] == "MY" and orient[west_facing] == "R0", f"macros:frame_store_pins/{pair}",
              f"{orient[east_facing]} and {orient[west_facing]}, read data at the south end facing the channel")
        check(width >= channel - 0.01, f"macros:frame_store_channel/{pair}", f"{width:.2f} um, target {channel:.0f}")
        if pair < 3:
            back = boxes[row[2 * pair + 2]][0] - boxes[west_facing][2]
            check(abs(back) <= FLUSH_UM, f"macros:frame_store_backs/{pair}", f"{back:.2f} um apart")

    # east column: stacked down from the north-east corner, pins west
    top = core[3]
    for name in EAST_COLUMN:
        x0, y0, x1, y1 = boxes[name]
        check(abs(x1 - core[2]) <= FLUSH_UM and abs(y1 - top) <= FLUSH_UM and orient[name] == "R0",
              f"macros:east_column/{name}", f"top {y1:.3f} um, east gap {core[2] - x1:.2f} um, {orient[name]}")
        top = y0 - stack_gap

    # clk_fe side: two columns of three on the south edge facing a shared channel
    for column, facing in ((WEST_STACK, "MY"), (EAST_STACK, "R0")):
        bottom = core[1]
        for name in column:
            x0, y0, x1, y1 = boxes[name]
            check(abs(y0 - bottom) <= FLUSH_UM and orient[name] == facing, f"macros:clk_fe_side/{name}",
                  f"bottom {y0:.3f} um, {orient[name]}")
            bottom = y1 + stack_gap
    shared = boxes[EAST_STACK[0]][0] - boxes[WEST_STACK[0]][2]
    check(shared >= keepout - 0.01, "macros:clk_fe_side_channel", f"{shared:.2f} um")


def edge_of(bterm, die):
    box = bterm.getBPins()[0].getBBox()
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get), box


def pins(block, core):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    sides = {}
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins():
            check(False, f"pins:placed/{bterm.getName()}", "no pin shape")
            continue
        side, box = edge_of(bterm, die)
        sides[bterm.getName()] = side
        places[bterm.getName()] = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)

    def group(pattern):
        return [name for name in sides if re.fullmatch(pattern, name)]

    def bit(name):
        found = re.search(r"\[(\d+)\]$", name)
        return int(found.group(1)) if found else -1

    wanted = {
        "south": r"fe_valid|fe_data\[\d+\]|res_t\w+(\[\d+\])?",
        "west": r"clk_core|clk_fe|clk_reg|scan_clk|rst_\w+_n|reg_\w+(\[\d+\])?|test_mode|scan_en|test_capture_sel\[\d+\]",
        "east": r"scan_in\[\d+\]|scan_out\[\d+\]",
    }
    for side, pattern in wanted.items():
        names = group(pattern)
        wrong = [name for name in names if sides[name] != side]
        check(names and not wrong, f"pins:{side}", f"{len(names)} pins, off the edge: {' '.join(wrong[:5]) or 'none'}")
    stray = [name for name in sides if not any(re.fullmatch(pattern, name) for pattern in wanted.values())]
    check(not stray, "pins:known", f"unplanned ports: {' '.join(stray) or 'none'}")

    front_end = ["fe_valid"] + sorted(group(r"fe_data\[\d+\]"), key=bit)
    x = [places[name][0] for name in front_end]
    check(x == sorted(x) and len(set(x)) == len(x), "pins:front_end_order", "fe_valid then fe_data[0] to [47], west to east")
    stream = group(r"res_t\w+(\[\d+\])?")
    check(min(places[name][0] for name in stream) > max(x), "pins:stream_east", "result stream east of the front end")
    middle = (core[1] + core[3]) / 2
    offset = abs(places["clk_core"][1] - middle)
    check(offset <= 0.1 * (core[3] - core[1]), "pins:clk_core_middle", f"{offset:.2f} um from the west edge's middle")


def top_wire_level(wire):
    """The highest routing level that a routed net's wire or its vias reach."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    top = 0
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation == odb.dbWireDecoder.TECH_VIA:
            top = max(top, decoder.getTechVia().getTopLayer().getRoutingLevel())
        elif operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                           odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layer = decoder.getLayer()
            if layer is not None:
                top = max(top, layer.getRoutingLevel())
        operation = decoder.next()
    return top


def plant_m8_wire(block):
    """A planted fault: one new signal net routed 10 um along M8 in the middle of the core."""
    layer = block.getDataBase().getTech().findLayer("M8")
    net = odb.dbNet_create(block, "planted_m8_net")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    box = block.getCoreArea()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    encoder.addPoint(x, y)
    encoder.addPoint(x + 10 * block.getDbUnitsPerMicron(), y)
    encoder.end()
    print("planted fault: net planted_m8_net routed on M8")


def layers(block, settings):
    check(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER, "layers:signal_top",
          f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
    for key in ("OBA_PIN_LAYER_HORIZONTAL", "OBA_PIN_LAYER_VERTICAL"):
        layer = settings.get(key, "")
        check(re.fullmatch(r"M[2-7]", layer) is not None, f"layers:{key}", layer)
    high = set()
    supply = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and max(box.getDX(), box.getDY()) >= STRAP_UM * block.getDbUnitsPerMicron():
                        supply.add(box.getTechLayer().getName())
        elif net.getWire() is not None and top_wire_level(net.getWire()) > int(TOP_SIGNAL_LAYER[1:]):
            high.add(net.getName())
    check(not high, "layers:signal_wires", f"signal nets above {TOP_SIGNAL_LAYER}: {len(high)}")
    check(supply == SUPPLY_LAYERS, "layers:supply", f"rails and straps on {' '.join(sorted(supply))}")


def clock_domain(flop):
    """Follows the clock back through buffers, inverters and clock gates to a controller."""
    iterm = flop.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm else None
        if net is None:
            return None
        for controller, clock in CONTROLLERS.items():
            driver = [term for term in net.getITerms() if term.isOutputSignal()]
            if driver and name_of(driver[0].getInst()).startswith(controller + "."):
                return clock
        driver = [term for term in net.getITerms() if term.isOutputSignal()]
        if not driver:
            return None
        inst = driver[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
    return None


BUFFER = re.compile(r"(BUF|HB)\w*x")


def origin(iterm):
    """The flop pin or port that drives an input through buffers: (instance or None, name)."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None, None
        if net.getBTerms():
            return None, net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None, None
        inst = drivers[0].getInst()
        if not BUFFER.match(inst.getMaster().getName()):
            return inst, drivers[0].getMTerm().getName()
        net = inst.findITerm("A").getNet()
    return None, None


def supplies(block):
    # Every supply pin of every placed cell and macro must sit on a net of its kind.
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                loose.append(f"{name_of(inst)}/{iterm.getMTerm().getName()}")
    check(not loose, "grid:supply_pins", f"{len(loose)} supply pins off their supply net" +
          (f", first {loose[0]}" if loose else ""))


def reaches_port(inst, port):
    """Whether the flop's QN reaches the named output port through buffers."""
    nets = [inst.findITerm("QN").getNet()]
    for _ in range(64):
        following = []
        for net in nets:
            if net is None:
                continue
            if any(bterm.getName() == port for bterm in net.getBTerms()):
                return True
            for term in net.getITerms():
                if term.isInputSignal() and BUFFER.match(term.getInst().getMaster().getName()):
                    following.append(term.getInst().findITerm("Y").getNet())
        if not following:
            return False
        nets = following
    return False


def scan(block):
    flops = [inst for inst in block.getInsts() if re.match(r"SDF[HL]x", inst.getMaster().getName())]
    plain = [name_of(inst) for inst in block.getInsts()
             if re.match(r"DFF[HL]Q", inst.getMaster().getName())
             and not any(name_of(inst).startswith(controller + ".") for controller in CONTROLLERS)]
    check(not plain, "scan:plain_flops", f"{len(plain)} plain flops outside the clock controllers")

    # A flop whose SI comes from its own QN is not on a chain yet.
    following = {}
    fanout = {}
    heads = {}
    loops = 0
    for inst in flops:
        source, pin = origin(inst.findITerm("SI"))
        if source is not None and source.getName() == inst.getName():
            loops += 1
        elif source is not None:
            following[source.getName()] = inst
            fanout[source.getName()] = fanout.get(source.getName(), 0) + 1
        elif pin is not None:
            heads[pin] = inst
    if loops == len(flops):
        print(f"note  scan:chains: not stitched yet, {len(flops)} scan flops take SI from their own QN")
        return
    check(loops == 0, "scan:stitched", f"{loops} scan flops still take SI from their own QN")
    forks = sorted(name for name, count in fanout.items() if count > 1)
    check(not forks, "scan:single_successor", f"{len(forks)} scan flops feed more than one SI" +
          (f", first {forks[0]}" if forks else ""))

    visited = set()
    for scan_in in sorted(b.getName() for b in block.getBTerms() if b.getName().startswith("scan_in[")):
        length = 0
        domains = set()
        inst = heads.get(scan_in)
        last = None
        first_stage_end = False
        while inst is not None and length <= len(flops):
            length += 1
            visited.add(inst.getName())
            domains.add(clock_domain(inst))
            last = inst
            inst = following.get(inst.getName())
        if last is not None:
            first_stage_end = "stage1_q" in name_of(last)
        scan_out = scan_in.replace("scan_in", "scan_out")
        ends = last is not None and reaches_port(last, scan_out)
        check(0 < length <= MAX_CHAIN_FLOPS and len(domains) == 1 and None not in domains and ends
              and not first_stage_end, f"scan:chain/{scan_in}",
              f"{length} flops, domains {' '.join(sorted(str(domain) for domain in domains))}, "
              f"{'ends at ' + scan_out if ends else 'does not reach ' + scan_out}"
              f"{', ends on a synchronizer first stage' if first_stage_end else ''}")
    missing = [name_of(inst) for inst in flops if inst.getName() not in visited]
    check(not missing, "scan:every_flop", f"{len(missing)} scan flops on no chain from a scan_in port" +
          (f", first {missing[0]}" if missing else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--move-macro", nargs=2, metavar=("NAME", "UM"),
                        help="move one macro east before checking, to see the check fail")
    parser.add_argument("--disconnect-supply", metavar="NAME",
                        help="take one macro's VDD pin off its net before checking, to see the check fail")
    parser.add_argument("--pending", metavar="FILE", help="signoff/pending, whose floorplan/ rows keep misses open")
    parser.add_argument("--wire-on-m8", action="store_true",
                        help="add a signal net with a 10 um wire on M8 before checking, to see the check fail")
    arguments = parser.parse_args([argument for argument in sys.argv[1:] if argument != "--"])

    settings = read_config(arguments.config)
    block = read_block(arguments.placed)
    core = outline(block, read_block(arguments.synth))
    macros(block, core, settings, arguments.move_macro)
    pins(block, core)
    if arguments.wire_on_m8:
        plant_m8_wire(block)
    layers(block, settings)
    if arguments.disconnect_supply:
        block.findInst(arguments.disconnect_supply).findITerm("VDD").disconnect()
    supplies(block)
    scan(block)

    pending = read_pending(arguments.pending)
    opened = [item for item in misses if pending_key(item) in pending]
    for item in opened:
        misses.remove(item)
        print(f"OPEN  {item}: pending: {pending[pending_key(item)]}")
    for item in passes:
        if pending_key(item) in pending:
            check(False, item, "met, but signoff/pending still lists it")
    if misses:
        print(f"check_floorplan: {len(misses)} missed, {len(opened)} open")
    elif opened:
        print(f"check_floorplan: {len(opened)} open, every other target met")
    else:
        print("check_floorplan: all targets met")
    sys.exit(1 if misses else 0)


main()
