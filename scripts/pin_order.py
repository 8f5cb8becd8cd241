#!/usr/bin/env python3
"""Pin order of a level from its DEF, held to the order of the integration notes (section Pins)."""
import argparse
import re
import sys

# direction of the order along each edge
DIRECTIONS = {
    "ecr_top": {"west": "north to south", "north": "west to east", "east": "south to north",
                "south": "west to east"},
    "ecr_engine": {"west": "north to south", "north": "west to east", "east": "north to south",
                   "south": "west to east"},
}
ENGINE_COUNT = 4
CLOCK_OFF_MIDDLE_UM = 2.0

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_def(path):
    layout = {"pins": {}, "components": {}}
    section = None
    pin = None
    for line in open(path):
        text = line.strip()
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
        if found:
            layout["dbu"] = float(found.group(1))
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if found:
            layout["die"] = [int(value) for value in found.groups()]
        for name in ("COMPONENTS", "PINS"):
            if re.match(rf"{name} \d+", text):
                section = name
            if text == f"END {name}":
                section = None
        if section == "COMPONENTS":
            found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
            if found:
                name, master, x, y = found.groups()
                layout["components"][name.replace("\\", "")] = (master, int(x), int(y))
        elif section == "PINS":
            found = re.match(r"- (\S+) \+ NET", text)
            if found:
                pin = {"name": found.group(1), "layer": None, "rect": None, "place": None,
                       "supply": "+ SPECIAL" in text}
                layout["pins"][pin["name"]] = pin
            if pin is None:
                continue
            if "USE POWER" in text or "USE GROUND" in text:
                pin["supply"] = True
            found = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if found and pin["layer"] is None:
                pin["layer"] = found.group(1)
                pin["rect"] = [int(value) for value in found.groups()[1:]]
            found = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if found and pin["place"] is None:
                pin["place"] = (int(found.group(1)), int(found.group(2)), found.group(3))
    return layout


def lef_width(path, macro):
    current = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            current = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and current == macro:
            return float(found.group(1))
    raise SystemExit(f"{macro} has no SIZE in {path}")


def pin_rows(layout):
    """(edge, name, layer, x, y) of every signal pin, in um, at the centre of its shape."""
    dbu = layout["dbu"]
    x_min, y_min, x_max, y_max = layout["die"]
    rows = []
    unplaced = []
    for name, pin in layout["pins"].items():
        if pin["supply"]:
            continue
        if not pin["place"] or not pin["rect"]:
            unplaced.append(name)
            continue
        x, y, orient = pin["place"]
        x1, y1, x2, y2 = pin["rect"]
        dx, dy = ORIENT[orient]((x1 + x2) / 2, (y1 + y2) / 2)
        x, y = x + dx, y + dy
        gaps = {"west": x - x_min, "east": x_max - x, "south": y - y_min, "north": y_max - y}
        edge = min(gaps, key=gaps.get)
        rows.append((edge, name, pin["layer"], x / dbu, y / dbu))
    return rows, unplaced


def along(direction, x, y):
    return {"north to south": -y, "south to north": y, "west to east": x, "east to west": -x}[direction]


def bits(base, width):
    return [f"{base}[{bit}]" for bit in range(width)]


def top_order(width_of):
    """Documented order of the top's pins, by edge, and the engine that each engine scan pin serves."""
    def bus(name):
        return bits(name, width_of[name]) if name in width_of else [name]

    def group(*names):
        return [pin for name in names for pin in bus(name)]

    data = bus("rdat_data")
    chunked = sorted(data, key=lambda pin: (int(pin[10:-1]) % 128, int(pin[10:-1]) // 128))
    half = len(chunked) // 2
    order = {
        "west": group("desc_valid", "desc_ready", "desc_data", "clk", "rst_n", "sreq_valid", "sreq_ready",
                      "sreq_data"),
        "north": group("scpl_valid", "scpl_data", "sdat_valid", "sdat_ready", "sdat_beat", "sdat_tag", "sdat_crc",
                       "sdat_data"),
        "east": chunked[:half] + group("rdat_info", "rdat_ready", "rdat_valid") + chunked[half:],
        "south": group("pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready",
                       "pslverr", "tck", "trst_n", "tms", "tdi", "tdo", "scan_clk", "scan_en", "test_mode")
        + [f"scan_in[{bit}]" for bit in range(32, 40)] + [f"scan_out[{bit}]" for bit in range(32, 40)],
    }
    engine_of = {}
    for engine in range(ENGINE_COUNT):
        pins = [f"scan_in[{8 * engine + bit}]" for bit in range(8)] + \
               [f"scan_out[{8 * engine + bit}]" for bit in range(8)]
        order["south"] += pins
        engine_of.update({pin: engine for pin in pins})
    return order, engine_of


def check_top(by_edge, layout, engine_width, failures):
    width_of = {}
    for pins in by_edge.values():
        for _, name, _, _, _ in pins:
            found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if found:
                width_of[found.group(1)] = max(width_of.get(found.group(1), 0), int(found.group(2)) + 1)
    order, engine_of = top_order(width_of)
    for edge, names in order.items():
        placed = [row[1] for row in by_edge.get(edge, [])]
        if placed != names:
            first = next((index for index, (a, b) in enumerate(zip(placed, names)) if a != b), min(len(placed), len(names)))
            failures.append(f"{edge} edge: {len(placed)} pins, {len(names)} documented; first difference at "
                            f"{first + 1}: {placed[first] if first < len(placed) else 'none'} placed, "
                            f"{names[first] if first < len(names) else 'none'} documented")

    # clk at the middle of the west edge
    dbu = layout["dbu"]
    middle = (layout["die"][1] + layout["die"][3]) / 2 / dbu
    clock = [row for row in by_edge.get("west", []) if row[1] == "clk"]
    if not clock or abs(clock[0][4] - middle) > CLOCK_OFF_MIDDLE_UM:
        failures.append(f"clk at y = {clock[0][4]:.2f} um, not within {CLOCK_OFF_MIDDLE_UM} um of the middle "
                        f"of the west edge ({middle:.2f} um)" if clock else "clk is not on the west edge")

    # each engine's scan pins under the channel west of it, the rest under the column
    engines = sorted((x / dbu, name) for name, (master, x, y) in layout["components"].items() if master == "ecr_engine")
    if len(engines) != ENGINE_COUNT:
        failures.append(f"{len(engines)} engines placed in the DEF, {ENGINE_COUNT} expected")
        return
    column_edge = engines[0][0] - (engines[1][0] - engines[0][0] - engine_width)
    for edge, name, layer, x, y in by_edge.get("south", []):
        if name in engine_of:
            engine = engine_of[name]
            west = column_edge if engine == 0 else engines[engine - 1][0] + engine_width
            east = engines[engine][0]
            if not west <= x <= east:
                failures.append(f"{name} at x = {x:.2f} um, outside the channel west of {engines[engine][1]} "
                                f"({west:.2f} to {east:.2f} um)")
        elif x > column_edge:
            failures.append(f"{name} at x = {x:.2f} um, east of the column ({column_edge:.2f} um)")
    for edge, name, layer, x, y in by_edge.get("north", []):
        if x > column_edge:
            failures.append(f"{name} at x = {x:.2f} um, east of the column ({column_edge:.2f} um)")


def check_engine(by_edge, failures):
    off_north = [row[1] for edge, rows in by_edge.items() if edge != "north" for row in rows]
    if off_north:
        failures.append(f"{len(off_north)} pins off the north edge, such as {off_north[0]}")
    names = [row[1] for row in by_edge.get("north", [])]
    ingress = [index for index, name in enumerate(names) if name.startswith("ing_")]
    egress = [index for index, name in enumerate(names) if name.startswith("egr_")]
    if not ingress or ingress != list(range(len(ingress))):
        failures.append("the ingress pins are not the west end of the north edge")
    if not egress or egress != list(range(len(names) - len(egress), len(names))):
        failures.append("the egress pins are not the east end of the north edge")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(DIRECTIONS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--engine-lef", help="the engine's LEF, for its width (top)")
    parser.add_argument("--out", help="pin-order file to write")
    args = parser.parse_args()

    layout = read_def(args.def_path)
    rows, unplaced = pin_rows(layout)
    directions = DIRECTIONS[args.level]
    by_edge = {}
    for row in rows:
        by_edge.setdefault(row[0], []).append(row)
    for edge, pins in by_edge.items():
        pins.sort(key=lambda row: along(directions[edge], row[3], row[4]))

    failures = [f"{name} has no place" for name in unplaced]
    if args.level == "ecr_top":
        if not args.engine_lef:
            raise SystemExit("the top's check needs --engine-lef")
        check_top(by_edge, layout, lef_width(args.engine_lef, "ecr_engine"), failures)
    else:
        check_engine(by_edge, failures)

    if args.out:
        with open(args.out, "w") as out:
            edges = [edge for edge in ("west", "north", "east", "south") if edge in by_edge]
            out.write(f"# Pin order of {args.level}, counted along each edge ("
                      + ", ".join(f"{edge} from {directions[edge]}" for edge in edges)
                      + "); x and y give the centre of the pin in um\n")
            out.write(f"{'edge':<6} {'order':>5}  {'name':<20} {'layer':<5} {'x':>9} {'y':>9}\n")
            for edge in ("west", "north", "east", "south"):
                for order, (_, name, layer, x, y) in enumerate(by_edge.get(edge, []), start=1):
                    out.write(f"{edge:<6} {order:>5}  {name:<20} {layer:<5} {x:>9.3f} {y:>9.3f}\n")

    summary = ", ".join(f"{len(by_edge.get(edge, []))} {edge}" for edge in ("west", "north", "east", "south"))
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print(f"pin order of {args.level}: {summary}; {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
