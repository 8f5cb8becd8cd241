#!/usr/bin/env python3
"""Targets of the requirements that sign-off does not measure, on a level's routed DEF."""
import argparse
import bisect
import hashlib
import json
import os
import re
import sys

SLVT_LIMIT_PCT = 32.0
IR_LIMIT_PCT = 3.0
PEAK_FACTOR = 1.25
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_OF_SUFFIX = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
MASTER_VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# highest metal for signal and for supply wires, by level
LAYER_LIMITS = {
    "ecr_engine": {"signal": 6, "power": 6},
    "ecr_top": {"signal": 7, "power": 9},
}

# instances of the engine in the top, and the engine's layer for the spine
ENGINE_MODULE = "ecr_engine"
SPINE_LAYER = "M6"


# ---------------------------------------------------------------------------------------------
# Reading LEF and DEF

def metal_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def read_lef_vias(path):
    """Metal layers of each fixed via of a LEF."""
    vias = {}
    name = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "VIA" and len(fields) > 1:
            name = fields[1]
            vias[name] = []
        elif name and fields[0] == "LAYER" and metal_number(fields[1].rstrip(";")) is not None:
            vias[name].append(fields[1].rstrip(";"))
        elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
            name = None
    return vias


def read_lef_size(path, macro):
    """Width and height in um of a macro of a LEF."""
    inside = False
    for line in open(path):
        fields = line.split()
        if fields[:2] == ["MACRO", macro]:
            inside = True
        elif inside and fields and fields[0] == "SIZE":
            return float(fields[1]), float(fields[3])
        elif inside and fields[:2] == ["END", macro]:
            break
    raise ValueError(f"no SIZE of {macro} in {path}")


def statements(lines):
    """Statements of a DEF section, each up to its semicolon."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


class Def:
    def __init__(self, path, lef_vias, wiring=True):
        self.path = path
        self.units = None
        self.die = None
        self.tracks = {}
        self.components = []
        self.vias = dict(lef_vias)
        self.nets = []
        sections = {"COMPONENTS": [], "NETS": [], "SPECIALNETS": [], "VIAS": []}
        current = None
        for line in open(path):
            stripped = line.strip()
            if current:
                if stripped.startswith(f"END {current}"):
                    current = None
                else:
                    sections[current].append(stripped)
                continue
            head = stripped.split(" ", 1)[0]
            if head in sections:
                current = head
            elif head == "UNITS":
                self.units = int(stripped.split()[3])
            elif head == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                if len(numbers) != 4:
                    raise ValueError("DIEAREA is not a rectangle")
                self.die = numbers
            elif head == "TRACKS":
                fields = stripped.split()
                direction, start, count, step, layer = fields[1], int(fields[2]), int(fields[4]), int(fields[6]), fields[8]
                self.tracks.setdefault((layer, direction), set()).update(start + step * index for index in range(count))
        if self.units is None or self.die is None:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        for statement in statements(sections["VIAS"]):
            self.read_via(statement)
        for statement in statements(sections["COMPONENTS"]):
            fields = statement.split()
            if len(fields) < 3 or fields[0] != "-":
                raise ValueError(f"{path}: component does not parse: {statement[:80]}")
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            self.components.append((fields[1], fields[2], placed and (int(placed.group(2)), int(placed.group(3)), placed.group(4))))
        for section, special in (("NETS", False), ("SPECIALNETS", True)) if wiring else ():
            for statement in statements(sections[section]):
                self.nets.append(self.read_net(statement, special))

    def read_via(self, statement):
        fields = statement.split()
        name = fields[1]
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if layers:
            self.vias[name] = [layers.group(1), layers.group(2)]
        else:
            self.vias[name] = sorted({layer for layer in re.findall(r"\+ RECT (\S+)", statement) if metal_number(layer)})

    def read_net(self, statement, special):
        """Name, use and shapes of a net: wires (layer, x1, y1, x2, y2, width), vias and patches."""
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        name = tokens[1]
        use = re.search(r"\+ USE (\w+)", statement)
        use = use.group(1) if use else "SIGNAL"
        shapes = []
        index = 0
        while index < len(tokens):
            if tokens[index] not in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                index += 1
                continue
            if tokens[index] == "SHIELD":
                index += 1
            layer = tokens[index + 1]
            index += 2
            width = None
            if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index])
                index += 1
            point = None
            virtual = False
            while index < len(tokens):
                token = tokens[index]
                if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif token == "TAPER":
                    index += 1
                elif token == "VIRTUAL":
                    virtual = True
                    index += 1
                elif token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    if point is not None and not virtual:
                        shapes.append(("wire", layer, point[0], point[1], x, y, width))
                    point = (x, y)
                    virtual = False
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index)
                    low_x, low_y, high_x, high_y = (int(value) for value in tokens[index + 2:close])
                    shapes.append(("rect", layer, point[0] + low_x, point[1] + low_y, point[0] + high_x, point[1] + high_y, None))
                    index = close + 1
                elif token in self.vias:
                    via_layers = self.vias[token]
                    for via_layer in via_layers:
                        shapes.append(("via", via_layer, point[0], point[1], point[0], point[1], None))
                    others = [other for other in via_layers if other != layer]
                    if others:
                        layer = others[-1]
                    index += 1
                elif token in ("NEW", "+", ";"):
                    break
                else:
                    raise ValueError(f"{self.path}: net {name}: unknown token {token}")
        return name, use, special, shapes

    def um(self, value):
        return value / self.units


# ---------------------------------------------------------------------------------------------
# Checks

def count_vt(masters):
    """Cells by Vt, with and without the physical cells."""
    counts = {"logic": {"SLVT": 0, "LVT": 0, "RVT": 0}, "physical": {"SLVT": 0, "LVT": 0, "RVT": 0}, "other": 0}
    for master in masters:
        match = MASTER_VT.search(master)
        if not match:
            counts["other"] += 1
            continue
        kind = "physical" if PHYSICAL_CELL.match(master) else "logic"
        counts[kind][VT_OF_SUFFIX[match.group(1)]] += 1
    return counts


def netlist_masters(path):
    masters = []
    for line in open(path):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            masters.append(match.group(1))
    return masters


def check_vt(masters, engine_masters, report):
    counts = count_vt(masters)
    failures = []
    wholes = [("level", counts)]
    if engine_masters is not None:
        engine = count_vt(engine_masters)
        whole = {kind: {vt: counts[kind][vt] + 4 * engine[kind][vt] for vt in counts[kind]} for kind in ("logic", "physical")}
        wholes.append(("top and four engines", whole))
    report.append("Vt mix (SLVT at most 32% of the logic cells; taps, fill and decap left out)")
    for label, figures in wholes:
        logic = sum(figures["logic"].values())
        everything = logic + sum(figures["physical"].values())
        if not logic:
            failures.append(f"Vt mix: no standard cells counted ({label})")
            continue
        share = 100.0 * figures["logic"]["SLVT"] / logic
        share_all = 100.0 * (figures["logic"]["SLVT"] + figures["physical"]["SLVT"]) / everything
        report.append(f"  {label}: {logic} logic cells, SLVT {figures['logic']['SLVT']} ({share:.1f}%), "
                      f"LVT {figures['logic']['LVT']}, RVT {figures['logic']['RVT']}; "
                      f"with {everything - logic} taps, fill and decap: SLVT {share_all:.1f}%")
        if share > SLVT_LIMIT_PCT:
            failures.append(f"Vt mix: SLVT {share:.1f}% of {logic} logic cells ({label}), limit {SLVT_LIMIT_PCT}%")
    if counts["other"]:
        report.append(f"  not counted: {counts['other']} macros and blocks")
    return failures


def check_layers(level, design, report):
    limits = LAYER_LIMITS[level]
    used = {"signal": {}, "power": {}}
    for name, use, special, shapes in design.nets:
        kind = "power" if use in ("POWER", "GROUND") else "signal"
        for shape in shapes:
            layer = shape[1]
            if metal_number(layer) is None:
                raise ValueError(f"net {name}: shape on {layer}, which is no metal")
            used[kind].setdefault(layer, set()).add(name)
    failures = []
    report.append(f"Routing layers (signal M1 to M{limits['signal']}, supply M1 to M{limits['power']})")
    for kind in ("signal", "power"):
        layers = sorted(used[kind], key=metal_number)
        report.append(f"  {kind}: " + (", ".join(f"{layer} ({len(used[kind][layer])} nets)" for layer in layers) or "none"))
        for layer in layers:
            if metal_number(layer) > limits[kind]:
                nets = sorted(used[kind][layer])
                failures.append(f"layers: {len(nets)} {kind} nets on {layer} ({', '.join(nets[:5])})")
    if level == "ecr_top":
        mesh = [layer for layer in ("M8", "M9") if layer in used["power"]]
        report.append(f"  supply mesh: {' and '.join(mesh) if mesh else 'no supply wires on M8 or M9'}")
    return failures


def track_hits(shape, tracks, step, low_x, high_x):
    """Horizontal tracks of the spine layer (sorted) that a shape takes, inside an x window."""
    kind, layer, x1, y1, x2, y2, width = shape
    if max(x1, x2) < low_x or min(x1, x2) > high_x:
        return []
    if kind == "wire" and y1 == y2 and width:
        low, high = y1 - width / 2 - step / 2, y1 + width / 2 + step / 2
    else:
        low, high = min(y1, y2) - step / 2, max(y1, y2) + step / 2
    return tracks[bisect.bisect_left(tracks, low):bisect.bisect_left(tracks, high)]


def spine_tracks(design, window, band):
    """M6 tracks of a window, and those taken by signal and by supply wires."""
    low_x, low_y, high_x, high_y = window
    tracks = sorted(track for track in design.tracks.get((SPINE_LAYER, "Y"), ()) if band[0] <= track <= band[1])
    if not tracks:
        raise ValueError(f"no {SPINE_LAYER} tracks in {design.path}")
    step = min(b - a for a, b in zip(tracks, tracks[1:])) if len(tracks) > 1 else 1
    taken = {"signal": set(), "power": set()}
    nets = {"signal": set(), "power": set()}
    for name, use, special, shapes in design.nets:
        kind = "power" if use in ("POWER", "GROUND") else "signal"
        for shape in shapes:
            if shape[1] != SPINE_LAYER:
                continue
            hits = track_hits(shape, tracks, step, low_x, high_x)
            if hits:
                taken[kind].update(hits)
                nets[kind].add(name)
    return tracks, taken, nets


def check_band(level, design, engine_lef, report):
    failures = []
    if level == "ecr_engine":
        low_x, low_y, high_x, high_y = design.die
        band = (low_y + (high_y - low_y) * 2 / 3, high_y)
        tracks, taken, nets = spine_tracks(design, design.die, band)
        signal_share = 100.0 * len(taken["signal"]) / len(tracks)
        report.append(f"Spine band (north third of the die, y {design.um(band[0]):.1f} to {design.um(band[1]):.1f} um, "
                      f"{len(tracks)} {SPINE_LAYER} tracks)")
        report.append(f"  engine signal wires: {len(taken['signal'])} tracks ({signal_share:.1f}%), {len(nets['signal'])} nets")
        report.append(f"  strap pairs: {len(taken['power'])} tracks ({100.0 * len(taken['power']) / len(tracks):.1f}%)")
        if taken["signal"]:
            failures.append(f"spine band: {len(nets['signal'])} engine signal nets take {len(taken['signal'])} "
                            f"{SPINE_LAYER} tracks ({', '.join(sorted(nets['signal'])[:5])})")
        return failures

    width_um, height_um = read_lef_size(engine_lef, ENGINE_MODULE)
    width, height = round(width_um * design.units), round(height_um * design.units)
    engines = sorted((name, place) for name, master, place in design.components if master == ENGINE_MODULE)
    if not engines:
        return [f"spine band: no {ENGINE_MODULE} in {design.path}"]
    report.append(f"{SPINE_LAYER} tracks over each engine, taken by the top's wires")
    for name, place in engines:
        if place is None:
            failures.append(f"spine band: {name} is not placed")
            continue
        x, y, orient = place
        if orient not in ("N", "FN", "S", "FS"):
            failures.append(f"spine band: {name} is turned ({orient}), so its band does not lie east to west")
            continue
        north = orient in ("N", "FN")
        band = (y + height * 2 / 3, y + height) if north else (y, y + height / 3)
        rest = (y, band[0] - 1) if north else (band[1] + 1, y + height)
        window = (x, y, x + width, y + height)
        tracks, taken, nets = spine_tracks(design, window, band)
        below, taken_below, nets_below = spine_tracks(design, window, rest)
        over = len(tracks) + len(below)
        used = len(taken["signal"]) + len(taken_below["signal"])
        report.append(f"  {name}: {len(taken['signal'])} of {len(tracks)} band tracks "
                      f"({100.0 * len(taken['signal']) / len(tracks):.1f}%) for {len(nets['signal'])} signal nets, "
                      f"{used} of {over} over the whole engine ({100.0 * used / over:.1f}%), "
                      f"{len(taken['power'] | taken_below['power'])} for supply")
        if taken_below["signal"]:
            failures.append(f"spine band: top signal wires on {SPINE_LAYER} over {name} outside its band "
                            f"({len(taken_below['signal'])} tracks, {', '.join(sorted(nets_below['signal'])[:5])})")
    return failures


# ---------------------------------------------------------------------------------------------
# Static drop restated at 1.25 times peak power

def rail_drops(data):
    """Drop of each supply net in percent and mV, from the items of sign-off's ir check."""
    drops = {}
    for item in data.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        figures = re.match(r"\s*([\d.]+) % .*?([\d.]+) mV", item.get("text", ""))
        limit = re.search(r"\(at most ([\d.]+)\)", item.get("text", ""))
        if match and figures:
            drops[match.group(1)] = (float(figures.group(1)), float(figures.group(2)),
                                     float(limit.group(1)) if limit else None)
    return drops


def choose_report(paths, name, def_path):
    """The sign-off report of this design that gives a static drop for each supply net: of those,
    one made on the present DEF, else the newest."""
    notes = []
    digest = sha256(def_path) if def_path and os.path.isfile(def_path) else None
    candidates = []
    for path in sorted({path for path in paths if os.path.isfile(path)}):
        try:
            data = json.load(open(path))
        except (OSError, ValueError) as error:
            notes.append(f"{path} does not parse: {error}")
            continue
        if data.get("name") != name:
            continue
        if not rail_drops(data) or run_power(path, data) is None:
            notes.append(f"{path} has no static drop or no power figure")
            continue
        layouts = [value for key, value in data.get("inputs", {}).items() if key.endswith(".def")]
        candidates.append((digest in layouts, os.path.getmtime(path), bool(layouts), path, data))
    if not candidates:
        notes.append(f"no report of {name} among {', '.join(paths) or '(none given)'}")
        return None, None, notes
    current, _, known, path, data = max(candidates, key=lambda candidate: candidate[:2])
    if digest and known and not current:
        notes.append(f"stale: made on an older layout than {def_path}")
    elif not known:
        notes.append(f"{path} does not name the DEF that it was made on")
    return path, data, notes


def run_power(report_path, data):
    """Power in mW at which the drop was solved, and where it was read: the report's figure, or
    the solver's log beside the report where only the ir check was run."""
    if "power_mw" in data.get("figures", {}):
        return data["figures"]["power_mw"], "the power check"
    powers = set()
    for rail in rail_drops(data):
        log = os.path.join(os.path.dirname(report_path), "ir", f"{rail}.log")
        if os.path.isfile(log):
            match = re.search(r"^Total power\s*:\s*([\d.eE+-]+) W", open(log).read(), re.M)
            if match:
                powers.add(float(match.group(1)) * 1e3)
    if len(powers) == 1:
        return powers.pop(), "the ir check's solver log"
    return None


def blocks_left_out(data):
    """Hardened blocks and macros whose power the run took only from their Liberty views, read from
    the notes of sign-off's power check; None where the report has no power check to tell."""
    power = data.get("checks", {}).get("power")
    if not power:
        return None
    left_out = []
    for note in power.get("notes", []):
        match = re.match(r"the power of (.+?) is only what Liberty", note)
        if match:
            left_out += [name.strip() for name in match.group(1).split(",")]
    return left_out


def blocks_counted(report_path, data):
    """Power in mW that sign-off's macro figure holds for hardened blocks counted with their own runs:
    each such block's mW from the power check's notes, times its instances in the table beside the report.
    None where a block is counted but the table is not there to count its copies."""
    table = os.path.join(os.path.dirname(report_path), "power", "instances.tsv")
    total = 0.0
    for note in data.get("checks", {}).get("power", {}).get("notes", []):
        match = re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if not match:
            continue
        if not os.path.isfile(table):
            return None
        copies = sum(1 for line in open(table) if line.split("\t")[1:2] == [match.group(1)])
        total += copies * float(match.group(2))
    return total


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def macro_count(report_path):
    """Memory macros in sign-off's table of instances, where it is kept beside the report."""
    table = os.path.join(os.path.dirname(report_path), "power", "instances.tsv")
    if not os.path.isfile(table):
        return 0
    return sum(1 for line in open(table) if re.match(r"[^\t]+\tfake(ram|regfile)", line))


def restate_level(label, paths, def_path, peak_mw, report):
    """Each rail's drop of one level at 1.25 times peak, or the reason why there is none."""
    path, data, notes = choose_report(paths, label, def_path)
    failures = []
    for note in notes:
        report.append(f"  {label}: {note}")
        if note.startswith("stale"):
            failures.append(f"static drop: the report of {label} is of an older layout than {def_path}: "
                            f"run sign-off's power and ir on this one")
    if data is None:
        return None, [f"static drop: no sign-off report with static drop and power for {label}"]
    report.append(f"  {label}: sign-off report {path} ({data.get('verdict', 'no verdict')})")
    if label == "ecr_top":
        # The engines' Liberty views carry no power, so the top's power counts them only where
        # sign-off found the engine's own run; a drop without them is not the drop at peak.
        left_out = blocks_left_out(data)
        if left_out is None:
            failures.append(f"static drop: {path} has no power check, so whether its power counts the engines "
                            f"is unknown: run sign-off's power and ir together")
        elif ENGINE_MODULE in left_out:
            failures.append(f"static drop: the power of {path} leaves out the engines (the power check took "
                            f"{ENGINE_MODULE} from its Liberty view alone): run the engine's whole sign-off, "
                            f"then the top's power and ir")
        else:
            report.append(f"    the power check counts {ENGINE_MODULE} with its own run"
                          + (f"; from Liberty alone: {', '.join(left_out)}" if left_out else ""))
    measured_mw, source = run_power(path, data)
    power_item = next((item["text"] for item in data["checks"].get("power", {}).get("items", [])
                       if item.get("name") == "total"), "")
    report.append(f"    power {measured_mw:.2f} mW over the whole workload run, from {source}"
                  + (f" ({power_item})" if power_item else ""))
    count = macro_count(path)
    macro_mw = data["figures"].get("macro_power_mw")
    block_mw = blocks_counted(path, data)
    if macro_mw is not None and block_mw:
        report.append(f"    of the macros' {macro_mw:.2f} mW, {block_mw:.2f} mW are hardened blocks counted with their own runs")
        macro_mw -= block_mw
    if count and macro_mw is not None and block_mw is not None:
        defined = measured_mw - macro_mw + 3.0 * count
        report.append(f"    {count} memory macros at {macro_mw / count:.2f} mW each in that run (Liberty's power and "
                      f"3 mW on top); at 3 mW each, as the requirements take them, {defined:.2f} mW")
    peak = peak_mw if peak_mw else measured_mw
    factor = PEAK_FACTOR * max(1.0, peak / measured_mw)
    report.append(f"    peak {peak:.2f} mW ({'given' if peak_mw else 'the workload run, as the specification defines peak'}), "
                  f"so the drop is scaled by {factor:.3f}")
    restated = {}
    for rail, (percent, millivolts, share) in sorted(rail_drops(data).items()):
        restated[rail] = percent * factor
        report.append(f"    {rail}: {percent:.3f}% ({millivolts:.2f} mV) measured, {restated[rail]:.3f}% at 1.25 times peak"
                      + (f", against this level's share of {share * PEAK_FACTOR:.2f}% there" if share else ""))
    return restated, failures


def check_ir(level, reports, def_path, peak_mw, engine_reports, engine_def, report):
    report.append("Static drop at 1.25 times peak power (limit 3% a rail, the levels added)")
    report.append("  Method: sign-off's worst static drop of each rail, scaled in proportion to power. The drop")
    report.append("  grows with current only while the current keeps its map, and the run's power is a mean over")
    report.append("  the whole workload, reset and drain included, so both the scaling and the peak are estimates.")
    levels = [("ecr_engine", engine_reports, engine_def, None)] if level == "ecr_top" else []
    levels.append((level, reports, def_path, peak_mw))
    totals = {}
    failures = []
    for label, paths, layout, peak in levels:
        restated, level_failures = restate_level(label, paths, layout, peak, report)
        failures += level_failures
        if restated is None:
            return failures
        for rail, percent in restated.items():
            totals[rail] = totals.get(rail, 0.0) + percent
    if level == "ecr_engine":
        report.append("  The top's drop from the bumps to the engine's pins adds to these figures.")
    for rail, percent in sorted(totals.items()):
        report.append(f"  {rail}: {percent:.3f}% at 1.25 times peak" + (" (engine and top)" if level == "ecr_top" else ""))
        if percent > IR_LIMIT_PCT:
            failures.append(f"static drop: {rail} {percent:.2f}% at 1.25 times peak, limit {IR_LIMIT_PCT}%")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LAYER_LIMITS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", help="count the Vt mix from this netlist instead of the DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--engine-lef", help="the engine's abstract, for its outline at the top")
    parser.add_argument("--engine-def", help="the engine's DEF, for the Vt mix of the whole block at the top")
    parser.add_argument("--reports", nargs="*", default=[], help="sign-off reports of the level, newest with figures wins")
    parser.add_argument("--engine-reports", nargs="*", default=[], help="the engine's sign-off reports, at the top")
    parser.add_argument("--peak-mw", type=float, help="peak power of the level, if not the workload's")
    parser.add_argument("--checks", nargs="+", default=["vt", "layers", "band", "ir"])
    parser.add_argument("--out")
    args = parser.parse_args()

    report = [f"Own target checks of {args.level}"]
    failures = []
    design = None
    if {"vt", "layers", "band"} & set(args.checks) and not (args.netlist and set(args.checks) == {"vt"}):
        try:
            design = Def(args.def_path, read_lef_vias(args.tech_lef))
            report.append(f"DEF {args.def_path}: {len(design.components)} components, {len(design.nets)} nets")
        except (OSError, ValueError, IndexError) as error:
            failures.append(f"cannot read the DEF: {error}")
    if "vt" in args.checks:
        try:
            if args.netlist:
                masters = netlist_masters(args.netlist)
                report.append(f"Vt mix counted from the netlist {args.netlist}")
            else:
                masters = [master for name, master, place in design.components] if design else None
            engine_masters = None
            if args.level == "ecr_top" and args.engine_def:
                engine_masters = [master for name, master, place in Def(args.engine_def, {}, wiring=False).components]
            if masters is not None:
                failures += check_vt(masters, engine_masters, report)
        except (OSError, ValueError, IndexError) as error:
            failures.append(f"Vt mix: {error}")
    for check, function in (("layers", check_layers), ("band", check_band)):
        if check in args.checks and design:
            try:
                if check == "band":
                    failures += check_band(args.level, design, args.engine_lef, report)
                else:
                    failures += check_layers(args.level, design, report)
            except (OSError, ValueError, IndexError) as error:
                failures.append(f"{check}: {error}")
    if "ir" in args.checks:
        failures += check_ir(args.level, args.reports, args.def_path, args.peak_mw, args.engine_reports,
                             args.engine_def, report)

    for failure in failures:
        report.append(f"FAIL {failure}")
    report.append(f"own target checks: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(report) + "\n"
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "targets.txt"), "w") as file:
            file.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
