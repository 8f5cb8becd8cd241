#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets.

    check_floorplan.py --level ecr_engine --def PLACED.def --config flow/ecr_engine/config.mk \
        --chains CHAINS.txt --lef A.lef B.lef ...

Engine: utilization 63% (cells, taps and macros over the core), a 2:1 outline, every pin on
the north edge with the ingress pins west of the egress pins, the four macros as a 2 x 2 block
in the south two-thirds, flush with the west and east edges and with their pins toward the
centre, M6 kept free over the north third but for three strap pairs, routing on M2 to M6.
Top: the engines in a row east of the top's column with channels of at most 12 um, each channel
stage in its channel and the merge east of the last engine, pins on the edges that the plan
gives, routing on M2 to M7. Both: eight chains balanced within 1%.
Prints each failure and exits 1 if there is any.
"""
import argparse
import re
import sys

UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.03
CHANNEL_MAX_UM = 12.0
CHAIN_COUNT = 8
CHAIN_BALANCE = 0.01
STRAP_PAIRS_MAX = 3

TOP_EDGES = {
    "west": ["desc_", "sreq_", "clk", "rst_n"],
    "north": ["scpl_", "sdat_"],
    "east": ["rdat_"],
    "south": ["p", "tck", "tms", "tdi", "tdo", "trst_n", "scan_", "test_mode"],
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    layout = {"components": [], "pins": {}, "blockages": [], "rows": [], "straps": []}
    section = None
    pin = None
    net_use = None
    layer = None
    for line in open(path):
        text = line.strip()
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
        if found:
            layout["dbu"] = float(found.group(1))
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if found:
            layout["die"] = [int(value) for value in found.groups()]
        found = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
        if found:
            x, y, count, _, step, _ = (int(value) for value in found.groups())
            layout["rows"].append((x, y, x + count * step))
        for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
            if re.match(rf"{name} \d+", text):
                section = name
            if text == f"END {name}":
                section = None
        if section == "COMPONENTS":
            found = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if found:
                name, master, _, x, y, orient = found.groups()
                layout["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
        elif section == "PINS":
            found = re.match(r"- (\S+) \+ NET", text)
            if found:
                pin = found.group(1)
                layout["pins"][pin] = {"layer": None, "place": None, "special": "+ SPECIAL" in text}
            found = re.search(r"\+ LAYER (\S+)", text)
            if found and pin:
                layout["pins"][pin]["layer"] = found.group(1)
            found = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if found and pin:
                layout["pins"][pin]["place"] = (int(found.group(2)), int(found.group(3)))
            if "USE POWER" in text or "USE GROUND" in text:
                layout["pins"][pin]["special"] = True
        elif section == "BLOCKAGES":
            found = re.match(r"- LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if found:
                layout["blockages"].append((found.group(1), *[int(value) for value in found.groups()[1:]]))
        elif section == "SPECIALNETS":
            found = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", text)
            if found:
                layer, width, x1, y1, x2, y2 = found.groups()
                if x2 != "*" and y2 in ("*", y1):
                    layout["straps"].append((layer, int(width), int(y1)))
    return layout


def settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if found:
            values[found.group(1)] = found.group(2).strip()
    return values


def read_chains(path):
    chains = []
    for line in open(path):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            chains.append({"name": fields[0], "start": fields[1], "port": fields[2], "flops": int(fields[3])})
    return chains


class Check:
    def __init__(self):
        self.failures = 0

    def hold(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def check_engine(layout, sizes, check):
    dbu = layout["dbu"]
    left, bottom, right, top = (value / dbu for value in layout["die"])
    width, height = right - left, top - bottom
    check.hold(abs(height / width - 2.0) < 0.02, f"outline {width:.2f} x {height:.2f} um is 2:1 (taller than wide)")

    area = 0.0
    macros = []
    for name, master, x, y, orient in layout["components"]:
        if master not in sizes:
            check.hold(False, f"no LEF size for {master}")
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        w, h = sizes[master]
        area += w * h
        if master.startswith("fakeram"):
            macros.append((name, x / dbu, y / dbu, w, h, orient))
    utilization = area / (width * height)
    check.hold(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"utilization {utilization:.1%} within {UTILIZATION_TOLERANCE:.0%} of {UTILIZATION:.0%}")

    check.hold(len(macros) == 4, f"{len(macros)} macros (four expected)")
    south = bottom + height * 2 / 3
    for name, x, y, w, h, orient in macros:
        west = abs(x - left) < 0.01
        east = abs(x + w - right) < 0.01
        check.hold(west or east, f"{name} flush with the west or east edge")
        # the macro's pins lie on its own west edge: mirrored (FN) in the west column
        facing = (west and orient == "FN") or (east and orient == "N")
        check.hold(facing, f"{name} orientation {orient} puts its pins toward the centre")
        check.hold(y + h <= south + 0.01, f"{name} lies in the south two-thirds")
    columns = {round(x, 1) for _, x, *_ in macros}
    rows = {round(y, 1) for _, _, y, *_ in macros}
    check.hold(len(columns) == 2 and len(rows) == 2, "macros form a 2 x 2 block")

    signal_pins = {name: pin for name, pin in layout["pins"].items() if not pin["special"]}
    off_north = [name for name, pin in signal_pins.items() if not pin["place"] or abs(pin["place"][1] / dbu - top) > 0.5]
    check.hold(not off_north, f"all {len(signal_pins)} signal pins on the north edge" + (f" (not: {off_north[:5]})" if off_north else ""))
    ingress = [pin["place"][0] / dbu for name, pin in signal_pins.items() if name.startswith("ing_") and pin["place"]]
    egress = [pin["place"][0] / dbu for name, pin in signal_pins.items() if name.startswith("egr_") and pin["place"]]
    if ingress and egress:
        check.hold(max(ingress) < min(egress), "ingress pins west of the egress pins")
        check.hold(max(ingress) < left + width / 2 and min(egress) > left + width / 2,
                   "ingress pins in the west half, egress pins in the east half")
    else:
        check.hold(False, "ingress and egress pins present")

    # M6 keep-out over the north third, open only at the strap pairs
    band = (bottom + height * 2 / 3, top)
    covered = sorted((y1 / dbu, y2 / dbu) for layer, x1, y1, x2, y2 in layout["blockages"]
                     if layer == "M6" and x1 / dbu <= left + 0.01 and x2 / dbu >= right - 0.01)
    gaps = []
    position = band[0]
    for low, high in covered:
        if low > position + 0.01:
            gaps.append((position, low))
        position = max(position, high)
    if position < band[1] - 0.01:
        gaps.append((position, band[1]))
    open_um = sum(high - low for low, high in gaps)
    check.hold(covered and len(gaps) <= STRAP_PAIRS_MAX and open_um <= STRAP_PAIRS_MAX * 1.5,
               f"M6 keep-out over the north third: {len(gaps)} openings, {open_um:.2f} um open")
    band_straps = {y for layer, width_dbu, y in layout["straps"] if layer == "M6" and y / dbu > band[0]}
    check.hold(len(band_straps) <= 2 * STRAP_PAIRS_MAX, f"{len(band_straps)} M6 straps in the band (three pairs at most)")


def check_top(layout, sizes, check):
    dbu = layout["dbu"]
    left, bottom, right, top = (value / dbu for value in layout["die"])
    engines = sorted((x / dbu, y / dbu, *sizes[master]) for name, master, x, y, orient in layout["components"]
                     if master == "ecr_engine")
    check.hold(len(engines) == 4, f"{len(engines)} engines (four expected)")
    if engines:
        gaps = []
        for (x1, y1, w1, h1), (x2, y2, w2, h2) in zip(engines, engines[1:]):
            gaps.append(x2 - (x1 + w1))
        east = right - (engines[-1][0] + engines[-1][2])
        north = top - max(y + h for x, y, w, h in engines)
        south = min(y for x, y, w, h in engines) - bottom
        for name, gap in [("between engines", max(gaps) if gaps else 0.0), ("east", east), ("north", north), ("south", south)]:
            check.hold(gap <= CHANNEL_MAX_UM + 0.01, f"channel {name} {gap:.2f} um (12 um at most)")
        check_channel_stages(layout, engines, right, top, check)
    for name, pin in layout["pins"].items():
        if pin["special"] or not pin["place"]:
            continue
        x, y = (value / dbu for value in pin["place"])
        edge = min((abs(x - left), "west"), (abs(x - right), "east"), (abs(y - bottom), "south"), (abs(y - top), "north"))[1]
        expected = [side for side, prefixes in TOP_EDGES.items()
                    if any(name == prefix or (prefix.endswith("_") or prefix == "p") and name.startswith(prefix) for prefix in prefixes)]
        if name in ("clk", "rst_n"):
            expected = ["west"]
        check.hold(edge in expected, f"pin {name} on the {edge} edge ({'/'.join(expected) or 'no plan'} planned)")


def check_channel_stages(layout, engines, right, top, check):
    """Channel k lies west of engine k; channel 4 east of engine 3, where the merge stands, and in
    the north channel from the middle of engine 2 on, where its egress stages stand."""
    dbu = layout["dbu"]
    column_edge = engines[0][0] - CHANNEL_MAX_UM - 0.5
    spans = [(column_edge, engines[0][0])]
    for (x1, y1, w1, h1), (x2, *_rest) in zip(engines, engines[1:]):
        spans.append((x1 + w1, x2))
    last_x, last_y, last_w, last_h = engines[-1]
    third_middle = engines[-2][0] + engines[-2][2] / 2
    stray = {}
    placed = {}
    for name, master, x, y, orient in layout["components"]:
        found = re.match(r"u_\w+_stage_\w+_c(\d)\.", name)
        channel = int(found.group(1)) if found else (4 if name.startswith("u_merge.") else None)
        if channel is None:
            continue
        x, y = x / dbu, y / dbu
        if channel < 4:
            west, east = spans[channel]
            inside = west - 0.01 <= x <= east + 0.01
        else:
            inside = x >= last_x + last_w - 0.01 or (x >= third_middle - 0.01 and y >= last_y + last_h - 0.01)
        placed[channel] = placed.get(channel, 0) + 1
        if not inside:
            stray.setdefault(channel, []).append(name)
    for channel in range(5):
        count = placed.get(channel, 0)
        outside = stray.get(channel, [])
        check.hold(count > 0 and not outside,
                   f"channel {channel}: {count - len(outside)} of {count} stage cells inside"
                   + (f" (not: {outside[:3]})" if outside else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=["ecr_engine", "ecr_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    check = Check()
    layout = read_def(args.def_file)
    if "die" not in layout or "dbu" not in layout:
        print(f"FAIL  {args.def_file} has no die area")
        return 1
    sizes = lef_sizes(args.lef)
    if args.level == "ecr_engine":
        check_engine(layout, sizes, check)
    else:
        check_top(layout, sizes, check)

    flow = settings(args.config)
    top_layer = "M6" if args.level == "ecr_engine" else "M7"
    check.hold(flow.get("MAX_ROUTING_LAYER") == top_layer and flow.get("MIN_ROUTING_LAYER") == "M2",
               f"routing layers M2 to {top_layer} (set {flow.get('MIN_ROUTING_LAYER')} to {flow.get('MAX_ROUTING_LAYER')})")

    own_prefix = "engine_chain" if args.level == "ecr_engine" else "top_chain"
    chains = [chain for chain in read_chains(args.chains) if chain["name"].startswith(own_prefix)]
    check.hold(len(chains) == CHAIN_COUNT, f"{len(chains)} scan chains ({CHAIN_COUNT} expected)")
    lengths = [chain["flops"] for chain in chains]
    if lengths:
        spread = (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths))
        check.hold(spread <= CHAIN_BALANCE, f"chains of {min(lengths)} to {max(lengths)} flops, {spread:.2%} apart (1% at most)")
        broken = [chain["port"] for chain in chains if not chain["start"].startswith("scan_in")]
        check.hold(not broken, "every chain reaches its scan_in port" + (f" (not: {broken})" if broken else ""))
        ends = {name for name, master, *_ in layout["components"] if master.startswith("DLL") and name.endswith("_end")}
        unlatched = [chain["port"] for chain in chains
                     if f"scan_lockup_{chain['port'][len('scan_out['):-1]}_end" not in ends]
        check.hold(not unlatched, "every chain ends in a lockup latch" + (f" (not: {unlatched})" if unlatched else ""))

    print(f"{check.failures} failed" if check.failures else "floorplan check passed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
