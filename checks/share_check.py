#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

SLVT_LIMIT = 28.0
CHANNEL_LIMIT_UM = 12.0
SLICE_UTILIZATION_START = 50.0
IR_LIMIT_PCT = 3.0
SLICES = 8
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}

slice_build = os.environ.get("SLICE_BUILD", "build/l1d_slice")
slice_signoff = os.environ.get("SLICE_SIGNOFF", "build/signoff/l1d_slice.full")
top_build = os.environ.get("TOP_BUILD", "build/l1d")
top_signoff = os.environ.get("TOP_SIGNOFF", "build/signoff/l1d.full")
check_work = os.environ.get("CHECK_WORK", "build/checks")
# a build's configuration is flow/NAME/config.mk for the build folder build/NAME
slice_config = os.environ.get("SLICE_CONFIG", f"flow/{os.path.basename(os.path.normpath(slice_build))}/config.mk")
parser = argparse.ArgumentParser()
parser.add_argument("--slice-def", default=f"{slice_build}/final/l1d_slice.def")
parser.add_argument("--top-def", default=f"{top_build}/final/l1d.def")
parser.add_argument("--slice-netlist", default=f"{slice_build}/synth/l1d_slice.v")
parser.add_argument("--slice-config", default=slice_config)
parser.add_argument("--slice-report", default=f"{slice_signoff}/report.json")
parser.add_argument("--top-report", default=f"{top_signoff}/report.json")
parser.add_argument("--slice-lef", default=f"{slice_build}/abstract/l1d_slice.lef")
parser.add_argument("--pending", default=f"{check_work}/pending.txt")
arguments = parser.parse_args()

lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
failures = 0
pending = []


def verdict(item, ok, detail, miss=None):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures += 1
        pending.append(f"{'sharecheck_' + item:32s} {miss or detail}")


class Unreadable(Exception):
    pass


# cell sizes and classes from the views
def read_lef(path, masters):
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                pin = None
                masters[name] = {"class": "", "area": None, "outputs": set()}
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


masters = {}
lef_files = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lef_files += ["fakeram_256x128.lef", "fakeram_32x46.lef"]
for file_name in lef_files:
    read_lef(os.path.join(lef_folder, file_name), masters)
if os.path.exists(arguments.slice_lef):
    read_lef(arguments.slice_lef, masters)


def read_def(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    units = None
    die = None
    rows = []
    components = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif words[0] == "ROW":
                    rows.append(line)
                elif words[0] == "COMPONENTS":
                    section = "components"
                continue
            if words[0] == "END" and words[1] == "COMPONENTS":
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", statement)
            statement = ""
            if not match:
                raise Unreadable(f"{path}: unreadable component")
            name, master, rest = match.groups()
            place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            location = (float(place.group(2)), float(place.group(3))) if place else None
            components.append((name, master, location))
    if units is None or die is None or section is None:
        raise Unreadable(f"{path}: no units, die area or components")
    return {"units": units, "die": die, "components": components}


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else None


def cell_counts(design):
    cells = 0
    slvt = 0
    for name, master, location in design["components"]:
        if master not in masters:
            raise Unreadable(f"no view of {master}")
        kind = masters[master]["class"].split()
        if kind[0] != "CORE" or (len(kind) > 1 and kind[1] in PHYSICAL_CLASSES):
            continue
        if vt_of(master) is None:
            raise Unreadable(f"no threshold voltage in the name {master}")
        cells += 1
        if vt_of(master) == "SLVT":
            slvt += 1
    return cells, slvt


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else 0.0


# instances that drive a net of the clock tree, from the routed nets marked USE CLOCK
def clock_drivers(path, design):
    master_of = {name: master for name, master, location in design["components"]}
    drivers = set()
    clock_nets = 0
    inside = False
    statement = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                statement = text
            elif statement is None:
                continue
            elif text.startswith(("+ ROUTED", "NEW ")):
                text = ";"
            else:
                statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = None
            if "CLOCK" not in words or words[words.index("CLOCK") - 1] != "USE":
                continue
            clock_nets += 1
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)):
                master = master_of.get(instance)
                if master and pin in masters.get(master, {}).get("outputs", ()):
                    drivers.add(instance)
    if not inside:
        raise Unreadable(f"{path}: no nets")
    if not clock_nets:
        raise Unreadable(f"{path}: no net marked USE CLOCK")
    return drivers


# threshold voltage of the clock tree, its clock gates, the hold buffers and the registers, reported
# beside the shares and not judged. hold buffers are the repairs' hold and the routed ECO's eco_hold cells.
VT_CLASSES = (("clock_tree", "buffers and inverters of the clock tree"), ("clock_gates", "clock gates"),
              ("hold", "hold buffers"), ("registers", "registers"))


def vt_classes(path, design):
    drivers = clock_drivers(path, design)
    counts = {kind: {"LVT": 0, "RVT": 0, "SLVT": 0} for kind, label in VT_CLASSES}
    for name, master, location in design["components"]:
        flavour = vt_of(master)
        if flavour is None:
            continue
        if name in drivers:
            counts["clock_gates" if master.startswith("ICG") else "clock_tree"][flavour] += 1
        elif re.match(r"(eco_)?hold_?\d", name):
            counts["hold"][flavour] += 1
        elif re.match(r"(DFF|SDF)", master):
            counts["registers"][flavour] += 1
    return counts


def vt_text(count):
    total = sum(count.values())
    if not total:
        return "none"
    return ", ".join(f"{flavour} {number} ({100.0 * number / total:.1f}%)" for flavour, number in count.items())


levels = {}
for level, path in (("l1d_slice", arguments.slice_def), ("l1d", arguments.top_def)):
    try:
        levels[level] = read_def(path)
    except (Unreadable, OSError, ValueError) as error:
        levels[level] = str(error)

# slvt share of the logic cells, fillers, decaps and taps aside
counts = {}
flavours = {}
for level in ("l1d_slice", "l1d"):
    design = levels[level]
    if isinstance(design, str):
        verdict(f"slvt_{level}", False, f"no routed database: {design}", f"no routed database for the SLVT share of {level}")
        continue
    try:
        cells, slvt = cell_counts(design)
    except Unreadable as error:
        verdict(f"slvt_{level}", False, str(error))
        continue
    counts[level] = (cells, slvt)
    percent = share(slvt, cells)
    verdict(f"slvt_{level}", cells > 0 and percent <= SLVT_LIMIT,
            f"{percent:.2f}% ({slvt} SLVT of {cells} cells, at most {SLVT_LIMIT:g}%)",
            f"{percent:.2f}% SLVT at {level}, over {SLVT_LIMIT:g}%")
    try:
        flavours[level] = vt_classes(arguments.slice_def if level == "l1d_slice" else arguments.top_def, design)
    except (Unreadable, OSError) as error:
        print(f"INFO vt_{level}: no flavours counted: {error}")
        continue
    for kind, label in VT_CLASSES:
        print(f"INFO vt_{kind}_{level}: {vt_text(flavours[level][kind])} of {sum(flavours[level][kind].values())} {label}")

# overall: every slice placed at the top, plus the top's own cells
if "l1d_slice" in counts and "l1d" in counts:
    placed = sum(1 for name, master, location in levels["l1d"]["components"] if master == "l1d_slice")
    cells = placed * counts["l1d_slice"][0] + counts["l1d"][0]
    slvt = placed * counts["l1d_slice"][1] + counts["l1d"][1]
    percent = share(slvt, cells)
    verdict("slvt_overall", placed == SLICES and percent <= SLVT_LIMIT,
            f"{percent:.2f}% ({slvt} SLVT of {cells} cells in {placed} slices and the top, at most {SLVT_LIMIT:g}%)",
            f"{percent:.2f}% SLVT over the whole cache, over {SLVT_LIMIT:g}%")
    if "l1d_slice" in flavours and "l1d" in flavours:
        for kind, label in VT_CLASSES:
            whole = {flavour: placed * flavours["l1d_slice"][kind][flavour] + flavours["l1d"][kind][flavour]
                     for flavour in ("LVT", "RVT", "SLVT")}
            print(f"INFO vt_{kind}_overall: {vt_text(whole)} of {sum(whole.values())} {label} in {placed} slices and the top")
else:
    alone = ""
    if "l1d_slice" in counts:
        alone = f", the slices alone {share(counts['l1d_slice'][1], counts['l1d_slice'][0]):.2f}%"
    verdict("slvt_overall", False, f"needs both levels' cell counts{alone}", "no overall SLVT share without both routed levels")

# plain channels between neighbouring slices of a row
design = levels["l1d"]
if isinstance(design, str):
    verdict("channels", False, f"no routed database: {design}", "no routed top for the channel widths")
elif masters.get("l1d_slice", {}).get("area") is None:
    verdict("channels", False, f"no slice view at {arguments.slice_lef}")
else:
    with open(arguments.slice_lef) as handle:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    slice_width = float(size.group(1))
    rows = {}
    for name, master, location in design["components"]:
        if master == "l1d_slice" and location:
            rows.setdefault(location[1], []).append(location[0] / design["units"])
    widths = []
    for y in sorted(rows):
        row = sorted(rows[y])
        widths += [right - left - slice_width for left, right in zip(row, row[1:])]
    count = sum(len(row) for row in rows.values())
    widest = max(widths) if widths else None
    ok = count == SLICES and len(rows) == 2 and widest is not None and widest <= CHANNEL_LIMIT_UM and min(widths) >= 0
    shown = " ".join(f"{width:.3f}" for width in widths)
    verdict("channels", ok, f"{count} slices in {len(rows)} rows, channels {shown} um (at most {CHANNEL_LIMIT_UM:g})",
            f"widest channel between slices {widest} um, over {CHANNEL_LIMIT_UM:g}")

# a variable of a level's configuration as make reads it, since the grade's configuration takes its
# floorplan from the 1.0 GHz one by an include
def config_value(path, name):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", path, "--eval", f"config-value: ; @echo $({name})",
                             "config-value"], capture_output=True, text=True, env=environment, timeout=60)
    value = result.stdout.strip()
    if result.returncode != 0 or not value:
        raise Unreadable(f"no {name} in {path} ({result.stderr.strip() or 'empty'})")
    return value


# slice outline and utilization of its core by cells and macros
design = levels["l1d_slice"]
if isinstance(design, str):
    verdict("slice_utilization", False, f"no routed database: {design}", "no routed slice for its utilization")
else:
    try:
        left, bottom, right, top = (float(value) for value in config_value(arguments.slice_config, "CORE_AREA").split())
        core_area = (right - left) * (top - bottom)
        units = design["units"]
        width = (design["die"][2] - design["die"][0]) / units
        height = (design["die"][3] - design["die"][1]) / units
        placed_area = 0.0
        for name, master, location in design["components"]:
            kind = masters[master]["class"].split()
            if kind[0] == "CORE" and len(kind) > 1 and kind[1] in PHYSICAL_CLASSES:
                continue
            placed_area += masters[master]["area"]
        start_area = 0.0
        with open(arguments.slice_netlist) as handle:
            for line in handle:
                match = re.match(r"\s*(\w+)\s+\S+\s*\($", line.rstrip())
                if match and match.group(1) in masters:
                    start_area += masters[match.group(1)]["area"]
        if start_area == 0.0:
            raise Unreadable(f"no cells read from {arguments.slice_netlist}")
        ratio = height / width
        start = 100.0 * start_area / core_area
        placed = 100.0 * placed_area / core_area
        verdict("slice_utilization", abs(ratio - 2.0) < 0.01 and start <= SLICE_UTILIZATION_START,
                f"placed {placed:.1f}% of the core with macros, {start:.1f}% at the start (at most {SLICE_UTILIZATION_START:g}%), "
                f"outline {width:.3f} x {height:.3f} um, height over width {ratio:.3f}",
                f"slice starts at {start:.1f}% utilization, outline ratio {ratio:.3f}")
    except (Unreadable, OSError, AttributeError, KeyError, TypeError, ValueError, subprocess.SubprocessError) as error:
        verdict("slice_utilization", False, f"cannot read the areas: {error}")


# static drop per rail, the two levels added
def rail_drops(path, def_path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    # a drop measured on another database than the one checked here does not count
    recorded = report.get("inputs", {}).get(os.path.relpath(def_path))
    if recorded is None:
        raise Unreadable(f"{path} names no input {def_path}")
    with open(def_path, "rb") as handle:
        if hashlib.sha256(handle.read()).hexdigest() != recorded:
            raise Unreadable(f"{path} was made on another {def_path}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Unreadable(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if not drops:
        figure = report.get("figures", {}).get("ir_drop_pct")
        if figure is None:
            raise Unreadable(f"{path} gives no drop per rail and no ir_drop_pct")
        drops = {"VDD": float(figure), "VSS": float(figure)}
    return drops


levels_drop = {}
for level, path, def_path in (("l1d_slice", arguments.slice_report, arguments.slice_def),
                              ("l1d", arguments.top_report, arguments.top_def)):
    try:
        levels_drop[level] = rail_drops(path, def_path)
    except (Unreadable, OSError, ValueError) as error:
        levels_drop[level] = str(error)
reasons = [f"{level}: {value}" for level, value in levels_drop.items() if isinstance(value, str)]
for rail in ("VDD", "VSS"):
    if reasons:
        known = ", ".join(f"{level} {value[rail]:.3f}%" for level, value in levels_drop.items()
                          if not isinstance(value, str) and rail in value)
        verdict(f"ir_{rail}", False, f"cannot add the levels ({'; '.join(reasons)})" + (f", known {known}" if known else ""),
                f"no static drop of both levels for {rail}")
        continue
    if any(rail not in value for value in levels_drop.values()):
        verdict(f"ir_{rail}", False, f"a report gives no drop on {rail}")
        continue
    total = sum(value[rail] for value in levels_drop.values())
    verdict(f"ir_{rail}", total <= IR_LIMIT_PCT,
            f"{total:.3f}% (slice {levels_drop['l1d_slice'][rail]:.3f}% plus top {levels_drop['l1d'][rail]:.3f}%, at most {IR_LIMIT_PCT:g}%)",
            f"static drop on {rail} {total:.3f}% over both levels, over {IR_LIMIT_PCT:g}%")

# pending rows of this check replace its earlier ones
kept = []
if os.path.exists(arguments.pending):
    with open(arguments.pending) as handle:
        kept = [line.rstrip("\n") for line in handle if not line.startswith("sharecheck_")]
os.makedirs(os.path.dirname(arguments.pending) or ".", exist_ok=True)
with open(arguments.pending, "w") as handle:
    for row in kept + pending:
        handle.write(row + "\n")

print(f"SHARE CHECK FAIL {failures}" if failures else "SHARE CHECK PASS")
sys.exit(1 if failures else 0)
