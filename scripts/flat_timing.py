#!/usr/bin/env python3
"""Flat setup and hold of a level, its hardened blocks taken in by netlist and SPEF."""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

MODES = ["func", "shift", "capture", "mbist"]
SESSION_LIMIT_S = 3600
RESULT_KEYS = ["leaf_cells", "empty_boxes", "setup_wns_ps", "setup_tns_ps", "setup_failing_endpoints",
               "hold_wns_ps", "hold_tns_ps", "hold_failing_endpoints", "unconstrained_endpoints",
               "unannotated_top_none", "unannotated_top_partial", "unannotated_block_none",
               "unannotated_block_partial"]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, fromfile_prefix_chars="@")
    parser.convert_arg_line_to_args = str.split
    parser.add_argument("--design", required=True)
    parser.add_argument("--stage", required=True, help="the level's stage, for the labels and the clock tree")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--spef-optional", action="store_true",
                        help="time the level's own nets without parasitics when its SPEF is missing")
    parser.add_argument("--block-module", default="")
    parser.add_argument("--block-netlist", default="")
    parser.add_argument("--block-spef", default="")
    parser.add_argument("--block-sdc", default="")
    parser.add_argument("--instances", nargs="*", default=[])
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--libs-slow", default="")
    parser.add_argument("--libs-fast", default="")
    parser.add_argument("--run", required=True, help="command line that runs a Tcl script in the router")
    parser.add_argument("--script", default="flow/flat_timing.tcl")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def clock_tree_built(stage):
    match = re.match(r"(\d)_", stage)
    return 0 if match and int(match.group(1)) < 4 else 1


def unreadable(path):
    return not (os.path.isfile(path) and os.access(path, os.R_OK) and os.path.getsize(path) > 0)


def check_inputs(args, corner):
    """Problems with the input files, and whether the level's own SPEF is read."""
    problems = []
    libs = args.libs_slow.split() if corner == "slow" else args.libs_fast.split()
    if not libs:
        problems.append(f"no Liberty files for corner {corner}")
    for lib in libs:
        if unreadable(lib):
            problems.append(f"cannot read Liberty {lib}")
        if args.block_module and os.path.basename(lib).startswith(args.block_module):
            problems.append(f"{lib} is a timing view of {args.block_module}, which enters by its netlist")
    if unreadable(args.netlist):
        problems.append(f"cannot read netlist {args.netlist}")
    level_spef = bool(args.spef) and not unreadable(args.spef)
    if not level_spef and not args.spef_optional:
        problems.append(f"cannot read SPEF {args.spef or '(none given)'} of {args.design}")
    if args.instances:
        for path, what in ((args.block_netlist, "netlist"), (args.block_spef, "SPEF"), (args.block_sdc, "constraints")):
            if not path or unreadable(path):
                problems.append(f"cannot read the block's {what} {path or '(none given)'}")
    for mode in args.modes:
        sdc = os.path.join(args.sdc_dir, f"{mode}.sdc")
        if unreadable(sdc):
            problems.append(f"cannot read constraints {sdc}")
    return problems, libs, level_spef


def run_session(args, corner, mode, libs, level_spef, folder):
    os.makedirs(folder, exist_ok=True)
    for name in ("result.txt", "session.log"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    netlists = [args.netlist] + ([args.block_netlist] if args.instances else [])
    blocks = []
    for instance in args.instances:
        blocks += [instance, os.path.abspath(args.block_spef)]
    environment = dict(os.environ)
    environment.update({
        "FLAT_LIBS": " ".join(libs),
        "FLAT_NETLISTS": " ".join(os.path.abspath(path) for path in netlists),
        "FLAT_DESIGN": args.design,
        "FLAT_SPEF": os.path.abspath(args.spef) if level_spef else "",
        "FLAT_BLOCKS": " ".join(blocks),
        "FLAT_BLOCK_MODULE": args.block_module if args.instances else "",
        "FLAT_BLOCK_SDC": os.path.abspath(args.block_sdc) if args.instances else "",
        "FLAT_SDC": os.path.abspath(os.path.join(args.sdc_dir, f"{mode}.sdc")),
        "FLAT_CLOCK_TREE_BUILT": str(clock_tree_built(args.stage)),
        "FLAT_REPORT": os.path.abspath(folder),
    })
    command = shlex.split(args.run) + [args.script]
    started = time.time()
    with open(os.path.join(folder, "session.log"), "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
        # wait4 gives the peak memory of this session alone
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                return os.waitstatus_to_exitcode(status), time.time() - started, usage.ru_maxrss / 1e6
            if time.time() - started > SESSION_LIMIT_S:
                process.kill()
                os.wait4(process.pid, 0)
                return None, time.time() - started, 0.0
            time.sleep(0.5)


def read_result(folder):
    path = os.path.join(folder, "result.txt")
    if not os.path.exists(path):
        return None
    values = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            values[fields[0]] = fields[1]
    if values.get("complete") != "1":
        return None
    return values


def log_problems(folder):
    problems = []
    log_path = os.path.join(folder, "session.log")
    if not os.path.exists(log_path):
        return ["no session log"]
    for line in open(log_path, errors="replace"):
        text = line.strip()
        if text.startswith("FLAT-ERROR") or text.startswith("[ERROR") or text.startswith("Error:"):
            problems.append(text)
        elif re.match(r"\[WARNING STA-\d+\] \S+\.spef:", text):
            problems.append(text)
        elif "become empty boxes" in text:
            problems.append(text)
    return problems


def number(values, key):
    value = values[key]
    return None if value == "none" else float(value)


def judge(args, mode, values, level_spef):
    """Failures of one session, from its result file."""
    failures = []
    for key in RESULT_KEYS:
        if key not in values:
            failures.append(f"no {key} in the report")
    if failures:
        return failures
    try:
        for key in RESULT_KEYS:
            number(values, key)
    except ValueError as error:
        return [f"report does not parse: {error}"]
    if int(values["empty_boxes"]):
        failures.append(f"{values['empty_boxes']} instances without a timing model")
    if args.instances:
        copies = set(filter(None, values.get("block_copies", "").split(",")))
        if copies != set(args.instances):
            failures.append(f"copies of {args.block_module} in the netlist: {', '.join(sorted(copies)) or 'none'}; "
                            f"SPEF read for: {', '.join(args.instances)}")
    for instance in args.instances:
        cells = values.get(f"block_cells_{instance}")
        if cells is None or not cells.isdigit() or int(cells) == 0:
            failures.append(f"block copy {instance} is missing or empty")
    if int(values["unannotated_block_none"]) or (level_spef and int(values["unannotated_block_partial"])):
        failures.append(f"block nets without parasitics: {values['unannotated_block_none']} drivers, "
                        f"{values['unannotated_block_partial']} in part")
    if level_spef and (int(values["unannotated_top_none"]) or int(values["unannotated_top_partial"])):
        failures.append(f"{args.design} nets without parasitics: {values['unannotated_top_none']} drivers, "
                        f"{values['unannotated_top_partial']} in part")
    for check in ("setup", "hold"):
        worst = number(values, f"{check}_wns_ps")
        if worst is None:
            failures.append(f"no {check} path was timed")
        elif worst < 0:
            failures.append(f"{check} slack {worst:.1f} ps at {values[f'{check}_failing_endpoints']} endpoints")
    if mode == "func" and int(values["unconstrained_endpoints"]):
        failures.append(f"{values['unconstrained_endpoints']} unconstrained endpoints")
    return failures


def main():
    args = parse_arguments()
    os.makedirs(args.out, exist_ok=True)
    rows = []
    failed = False
    for corner in args.corners:
        problems, libs, level_spef = check_inputs(args, corner)
        if problems:
            for problem in problems:
                print(f"FAIL {corner}: {problem}")
            rows.append([corner, "all"] + ["-"] * 10 + ["FAIL"])
            failed = True
            continue
        parasitics = "extracted" if level_spef else f"none for {args.design}'s own nets"
        for mode in args.modes:
            folder = os.path.join(args.out, corner, mode)
            code, seconds, memory_gb = run_session(args, corner, mode, libs, level_spef, folder)
            failures = log_problems(folder)
            if code is None:
                failures.append(f"session passed {SESSION_LIMIT_S} s")
            elif code != 0:
                failures.append(f"the router's session ended with {code}")
            values = read_result(folder)
            if values is None:
                failures.append("no complete report")
                values = {}
            else:
                failures += judge(args, mode, values, level_spef)
            verdict = "FAIL" if failures else "pass"
            failed = failed or bool(failures)
            rows.append([corner, mode] + [values.get(key, "-") for key in (
                "setup_wns_ps", "setup_tns_ps", "setup_failing_endpoints", "hold_wns_ps", "hold_tns_ps",
                "hold_failing_endpoints", "unconstrained_endpoints")] + [parasitics, f"{seconds:.0f}", f"{memory_gb:.1f}", verdict])
            for failure in failures[:20]:
                print(f"FAIL {corner} {mode}: {failure}")
            print(f"{corner} {mode}: {verdict} ({seconds:.0f} s, {memory_gb:.1f} GB)")

    header = ["corner", "mode", "setup WNS ps", "setup TNS ps", "setup failing", "hold WNS ps", "hold TNS ps",
              "hold failing", "unconstrained", "parasitics", "seconds", "GB", "verdict"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = [f"Flat timing of {args.design} at stage {args.stage}"]
    if any(row[9] not in ("extracted", "-") for row in rows):
        lines.append(f"Without extracted parasitics on {args.design}'s own nets: an estimate, not a sign-off figure.")
    lines.append("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    lines.append(f"flat timing: {'FAIL' if failed else 'PASS'}")
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.write(summary)
    print(summary, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
