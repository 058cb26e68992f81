"""Cells of a level by origin and stage, and its hold buffers by the check that needs them.

The stage databases are read by the router (OPENROAD_EXE) with cell_breakdown.tcl, and the hold
paths by OpenROAD's timer on the routed DEF and parasitics, one session for each mode and corner.
Everything is written under --out, and the tables are printed. Any missing input, failed run or
unknown cell name stops the script with a non-zero exit.
"""

import argparse
import collections
import concurrent.futures
import csv
import fnmatch
import gzip
import importlib.util
import os
import re
import statistics
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "flow", "scripts", "cell_breakdown.tcl")
SHOWN = {"1_synth": "synth", "2_floorplan": "floorplan", "3_3_place_gp": "global pl.",
         "3_4_place_resized": "resized", "3_5_place_dp": "detailed pl.",
         "3_6_place_repair_timing": "place repair", "4_cts": "clock tree", "5_1_grt": "global rt.",
         "5_2_route": "routed", "6_final": "final"}
ANALYSES = [("SS", "func"), ("FF", "func"), ("SS", "shift"), ("FF", "shift")]

# the slice's flow leaves scan_en free (SCAN_EN_FREE), so that one scene repairs the functional and
# the shift paths. its func mode is timed the same way here, and the scan enable paths keep their checks.
LEVELS = {
    "l1d": {
        "stages": ["1_synth", "2_floorplan", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp",
                   "3_6_place_repair_timing", "4_cts", "5_1_grt", "5_2_route", "6_final"],
        "modes": {"func": ("l1d_func.sdc", {}), "shift": ("l1d_shift.sdc", {})},
        "lefs": [],
        "ports": [("lsu_req_", "LSU request lanes"), ("wb_", "writeback lanes"), ("l2_req_", "L2 request"),
                  ("l2_fill_", "L2 fill"), ("ahb_", "AHB/config"), ("scan_", "scan and reset ports"),
                  ("rst_", "scan and reset ports"), ("clk_", "clock")],
        "modules": [(r"gen_port\[|u_req_xbar$", "LSU request lanes"), (r"u_rsp_xbar$", "LSU responses"),
                    (r"u_l2_arb$", "L2 request"), (r"u_fill_router$", "L2 fill"),
                    (r"u_ahb_regs$|u_perf_counters$", "AHB/config")],
        "inputs": ["LSU request lanes", "L2 fill", "AHB/config", "scan and reset ports"],
        "internal": "internal spine logic",
        "macro_pins": "slice pins",
        "interfaces": ["LSU request lanes", "LSU responses", "writeback lanes", "L2 request", "L2 fill",
                       "AHB/config", "scan and reset ports"] + ["slice %d link" % n for n in range(8)] +
                      ["several slices", "internal spine logic", "clock", "untraced"],
    },
    "l1d_slice": {
        "stages": ["1_synth", "2_floorplan", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp",
                   "4_cts", "5_1_grt", "5_2_route", "6_final"],
        "modes": {"func": ("l1d_slice_func.sdc", {"SCAN_EN_FREE": "1"}), "shift": ("l1d_slice_shift.sdc", {})},
        "lefs": ["fakeram_256x128.lef", "fakeram_32x46.lef"],
        "ports": [("req_credit", "request"), ("req_", "request"), ("rsp_credit", "credits"),
                  ("mreq_credit", "credits"), ("rsp_", "response"), ("mreq_", "memory request"),
                  ("fill_", "fill"), ("epoch_", "epoch"), ("sweep_", "epoch"), ("cfg_", "config"),
                  ("rst_", "config"), ("evt_", "events"), ("scan_", "scan"), ("clk_", "clock")],
        "modules": [(r"u_in$", "request"), (r"u_fill$", "fill"), (r"u_sweep$", "epoch")],
        "inputs": ["request", "fill", "credits", "epoch", "config", "scan"],
        "internal": "internal logic",
        "macro_pins": "macro pins",
        "interfaces": ["request", "response", "memory request", "fill", "credits", "epoch", "config",
                       "events", "scan", "macros", "internal logic", "clock", "untraced"],
    },
}

CLASSES = [
    ("synthesis", "synthesis logic and registers"),
    ("clock_gate", "synthesis clock gates"),
    ("tie", "tie cells (floorplan tie repair)"),
    ("port_io", "port buffers input*/output*"),
    ("port_edge", "port buffers port_buffer* (edge rows)"),
    ("rebuffer", "repair rebuffer*"),
    ("load_slew", "repair load_slew*"),
    ("max_length", "repair max_length*"),
    ("wire", "repair wire*"),
    ("split", "repair split*"),
    ("clone", "repair clone*"),
    ("remap", "repair remap*"),
    ("clkbuf", "clock tree clkbuf*"),
    ("clkload", "clock tree clkload*"),
    ("clock_delay", "clock delay payload_clock_delay*"),
    ("hold", "hold buffers hold*"),
    ("eco_hold", "ECO hold buffers eco_hold_*"),
]
APART = [("filler", "filler"), ("decap", "decap"), ("tap", "tap and edge"), ("macro", "macros")]
PREFIXES = [
    (r"^eco_hold_\d", "eco_hold"), (r"^hold\d", "hold"), (r"^(input|output)\d", "port_io"),
    (r"^port_buffer\d", "port_edge"), (r"^rebuffer\d", "rebuffer"), (r"^load_slew\d", "load_slew"),
    (r"^max_length\d", "max_length"), (r"^wire\d", "wire"), (r"^split\d", "split"),
    (r"^(gate_)?clone\d", "clone"), (r"^remap\d", "remap"), (r"^clkbuf_", "clkbuf"),
    (r"^clkload\d", "clkload"), (r"^payload_clock_delay\d", "clock_delay"),
]
STEPS = {"4_cts": "after the tree", "5_1_grt": "global route", "5_2_route": "detailed route",
         "6_final": "ECO"}


def fail(message):
    sys.exit("cells: " + message)


def run(command, env, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=3600)
    if result.returncode:
        fail("%s exited %d, see %s" % (" ".join(command), result.returncode, log))


def read_tsv(path):
    if not os.path.exists(path):
        fail("missing " + path)
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))


def config_value(level, name):
    path = os.path.join(ROOT, "flow", level, "config.mk")
    with open(path) as handle:
        found = re.findall(r"^export %s\s*=\s*(\S+)\s*$" % name, handle.read(), re.M)
    if len(found) != 1:
        fail("%s sets %s %d times" % (path, name, len(found)))
    return float(found[0])


# hold uncertainty, which every mode of a level must share
def hold_uncertainty(level):
    found = set()
    for sdc, _ in LEVELS[level]["modes"].values():
        path = os.path.join(ROOT, "constraints", sdc)
        with open(path) as handle:
            values = re.findall(r"^set_clock_uncertainty -hold (\S+) ", handle.read(), re.M)
        if len(values) != 1:
            fail("%s sets the hold uncertainty %d times" % (path, len(values)))
        found.add(float(values[0]))
    if len(found) != 1:
        fail("the modes of %s differ in hold uncertainty" % level)
    return found.pop()


# stage databases
def stage_tables(args, stages):
    results = os.path.join(args.flow, "results", "asap7", args.level, "base")
    jobs = []
    for stage in stages:
        database = os.path.join(results, stage + ".odb")
        if not os.path.exists(database):
            fail("missing " + database)
        table = os.path.join(args.out, "stage_%s.tsv" % stage)
        env = dict(os.environ, CELLS_STEP="stage", CELLS_DB=database, CELLS_TSV=table)
        command = ["taskset", "-c", args.cores, args.router, "-no_init", "-exit", SCRIPT]
        jobs.append((command, env, os.path.join(args.out, "stage_%s.log" % stage)))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        list(pool.map(lambda job: run(*job), jobs))
    return {stage: read_tsv(os.path.join(args.out, "stage_%s.tsv" % stage)) for stage in stages}


# the ICG's clock arc carries a when condition on ENA and SE. with scan_en held at 1 the timer drops
# the gated clocks, and every register behind a clock gate is left unclocked in shift, so the copies
# read here have that condition taken out
def sequential_copy(source, folder):
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, os.path.basename(source).replace(".gz", ""))
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        text = handle.read()
    text, count = re.subn(r'\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";', "\n", text)
    if not count:
        fail("no clock gate condition found in " + source)
    with open(target, "w") as handle:
        handle.write(text)
    return target


def libraries(args, corner):
    kit = os.path.join(args.platform, "lib", "NLDM")
    view = {"SS": "slow", "FF": "fast"}[corner]
    files = []
    for flavor in ("RVT", "LVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                            ("SEQ", "220123"), ("SIMPLE", "211120")):
            name = "asap7sc7p5t_%s_%s_%s_nldm_%s.lib" % (group, flavor, corner, date)
            path = os.path.join(kit, name if group == "SEQ" else name + ".gz")
            if not os.path.exists(path):
                fail("missing " + path)
            if group == "SEQ":
                path = sequential_copy(path, os.path.join(args.out, "liberty"))
            files.append(path)
    if args.level == "l1d":
        files.append(os.path.join(args.slice_views, "l1d_slice_%s.lib" % view))
    files += [os.path.join(kit, "fakeram_32x46.lib"), os.path.join(kit, "fakeram_256x128.lib")]
    for path in files:
        if not os.path.exists(path):
            fail("missing " + path)
    return files


def hold_tables(args):
    level = LEVELS[args.level]
    lef = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef, "asap7_tech_1x_201209.lef"),
            os.path.join(lef, "asap7sc7p5t_28_R_1x_220121a.lef"),
            os.path.join(lef, "asap7sc7p5t_28_L_1x_220121a.lef")]
    lefs += [os.path.join(lef, name) for name in level["lefs"]]
    if args.level == "l1d":
        lefs.append(os.path.join(args.slice_views, "l1d_slice.lef"))
    inputs = lefs + [args.def_file, args.spef]
    for path in inputs:
        if not os.path.exists(path):
            fail("missing " + path)
    jobs = []
    for index, (corner, mode) in enumerate((c, m) for c in ("SS", "FF") for m in ("func", "shift")):
        sdc, variables = level["modes"][mode]
        table = os.path.join(args.out, "hold_%s_%s.tsv" % (corner, mode))
        env = dict(os.environ, CELLS_STEP="hold", CELLS_CORNER=corner, CELLS_MODE=mode,
                   CELLS_LEFS=" ".join(lefs), CELLS_DEF=args.def_file, CELLS_SPEF=args.spef,
                   CELLS_LIBS=" ".join(libraries(args, corner)),
                   CELLS_SDC=os.path.join(ROOT, "constraints", sdc), CELLS_HOLD_TSV=table, **variables)
        core = args.cores.split("-")[0] if "-" in args.cores else args.cores.split(",")[0]
        core = str(int(core) + index % max(1, args.jobs))
        command = ["taskset", "-c", core, args.timer, "-no_init", "-exit", SCRIPT]
        jobs.append((command, env, os.path.join(args.out, "hold_%s_%s.log" % (corner, mode))))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        list(pool.map(lambda job: run(*job), jobs))
    rows = []
    for corner in ("SS", "FF"):
        for mode in ("func", "shift"):
            rows += read_tsv(os.path.join(args.out, "hold_%s_%s.tsv" % (corner, mode)))
    return rows


# classes
def origin(row, synthesis):
    name, master, kind = row["instance"], row["master"], row["type"]
    if kind == "BLOCK":
        return "macro"
    if kind == "CORE_WELLTAP" or name.startswith(("TAP_", "PHY_EDGE_ROW")):
        return "tap"
    if name.startswith("FILLER_"):
        return "decap" if master.startswith("DECAP") else "filler"
    if name in synthesis:
        return "clock_gate" if master.startswith("ICG") else "synthesis"
    if master.startswith("TIE"):
        return "tie"
    for pattern, kind_name in PREFIXES:
        if re.match(pattern, name):
            return kind_name
    fail("unknown cell %s (%s): no origin for it" % (name, master))


def port_interface(level, port):
    for prefix, where in LEVELS[level]["ports"]:
        if port.startswith(prefix):
            return where
    fail("port %s has no interface" % port)


def module_interface(level, module):
    for pattern, where in LEVELS[level]["modules"]:
        if re.match(pattern, module):
            return where
    return LEVELS[level]["internal"]


def interface(level, row):
    anchors = row["anchors"].split()
    if not anchors:
        return "untraced"
    ports = [a[5:] for a in anchors if a.startswith("port:")]
    macros = sorted({a[6:] for a in anchors if a.startswith("macro:")})
    modules = [a[7:] for a in anchors if a.startswith("module:")]
    if ports:
        return collections.Counter(port_interface(level, p) for p in ports).most_common(1)[0][0]
    if macros:
        if level != "l1d":
            return "macros"
        return "slice %s link" % macros[0][-1] if len(macros) == 1 else "several slices"
    return collections.Counter(module_interface(level, m) for m in modules).most_common(1)[0][0]


def table(title, header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    lines = ["", title, ""]
    rule = "  ".join("=" * w for w in widths)
    lines.append(rule)
    lines.append("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w)
                               for i, (c, w) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def breakdown(level, stages):
    names = list(stages)
    synthesis = {r["instance"] for r in stages["1_synth"] if r["type"] != "BLOCK"}
    first_master = {r["instance"]: r["master"] for r in stages["1_synth"]}
    floorplan_master = {r["instance"]: r["master"] for r in stages["2_floorplan"]}
    counts = {}
    output = []
    for stage, rows in stages.items():
        count = collections.Counter()
        area = collections.Counter()
        for row in rows:
            kind = origin(row, synthesis)
            row["origin"] = kind
            count[kind] += 1
            area[kind] += float(row["area_um2"])
        counts[stage] = (count, area)

    header = ["class"] + [SHOWN[s] for s in names] + ["area um2 (final)"]
    body = []
    for key, label in CLASSES:
        if not any(counts[s][0][key] for s in names):
            continue
        body.append([label] + [counts[s][0][key] for s in names] + ["%.1f" % counts["6_final"][1][key]])
    totals = ["total, fill, taps and macros apart"]
    for stage in names:
        totals.append(sum(counts[stage][0][k] for k, _ in CLASSES))
    totals.append("%.1f" % sum(counts["6_final"][1][k] for k, _ in CLASSES))
    body.append(totals)
    for key, label in APART:
        body.append([label + " (apart)"] + [counts[s][0][key] for s in names] +
                    ["%.1f" % counts["6_final"][1][key]])
    output.append(table("Cells of %s by origin and stage" % level, header, body))

    # resized and remapped synthesis cells, and the ECO's upsizing
    body = []
    previous = {r["instance"]: r for r in stages["1_synth"]}
    for stage in names[1:]:
        now = {r["instance"]: r for r in stages[stage]}
        changed = [n for n in synthesis if n in now and now[n]["master"] != floorplan_master.get(n, first_master[n])]
        step = [n for n in now if n in previous and now[n]["master"] != previous[n]["master"]
                and now[n]["origin"] not in ("filler", "decap", "tap", "macro")]
        removed = len([n for n in previous if n not in now and previous[n].get("origin") in
                       ("synthesis", "clock_gate")])
        growth = sum(float(now[n]["area_um2"]) - float(previous[n]["area_um2"]) for n in step)
        body.append([SHOWN[stage], len(step), "%+.2f" % growth, removed, len(changed)])
        previous = now
    output.append(table("Cells given another master at each stage (in place), and synthesis cells removed",
                        ["stage", "new master", "area change um2", "synthesis cells removed",
                         "synthesis cells off their floorplan master"], body))
    return counts, output


# the flow's barred masters (flow/barred_cells.txt) by family and stage, those that the list allows apart
def barred_cells(level, stages):
    path = os.path.join(ROOT, "flow", "barred_cells.txt")
    if not os.path.exists(path):
        fail("missing " + path)
    bars, allows = [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "bar":
                bars.append(words[1])
            elif words and words[0] == "allow":
                allows.append(words[1])
    if not bars:
        fail(path + " bars no cell")
    names = list(stages)
    counts = collections.defaultdict(collections.Counter)
    for stage in names:
        for row in stages[stage]:
            master = row["master"]
            if not any(fnmatch.fnmatchcase(master, pattern) for pattern in bars):
                continue
            allowed = [pattern for pattern in allows if fnmatch.fnmatchcase(master, pattern)]
            family = re.sub(r"_ASAP7.*", "", master)
            counts[(1, allowed[0]) if allowed else (0, family)][stage] += 1
    body = []
    for kind in (0, 1):
        keys = sorted(key for key in counts if key[0] == kind)
        for key in keys:
            label = key[1] if kind == 0 else "%s (allowed)" % key[1]
            body.append([label] + [counts[key][stage] for stage in names])
        if kind == 0:
            body.append(["barred, without a reason"] + [sum(counts[key][stage] for key in keys) for stage in names])
    return table("Barred cells of %s by family and stage (flow/barred_cells.txt)" % level,
                 ["family"] + [SHOWN[stage] for stage in names], body)


def interfaces(level, stages):
    final = stages["6_final"]
    route = {r["instance"]: r["master"] for r in stages["5_2_route"]}
    # the floorplan swaps every register for its scan flop, so sizing counts from there
    placed_master = {r["instance"]: r["master"] for r in stages["2_floorplan"]}
    groups = [("port buffers", ("port_io", "port_edge")),
              ("repair buffers", ("rebuffer", "load_slew", "max_length", "wire", "split", "clone")),
              ("remap cells", ("remap",)), ("hold", ("hold",)), ("ECO hold", ("eco_hold",))]
    count = collections.defaultdict(collections.Counter)
    area = collections.defaultdict(collections.Counter)
    for row in final:
        where = interface(level, row) if row["origin"] not in ("filler", "decap", "tap", "macro") else None
        row["interface"] = where
        columns = [label for label, kinds in groups if row["origin"] in kinds]
        if row["origin"] in ("synthesis", "clock_gate") and row["master"] != placed_master.get(row["instance"], row["master"]):
            columns.append("resized synthesis")
        if row["instance"] in route and row["master"] != route[row["instance"]]:
            columns.append("ECO upsized")
        for column in columns:
            count[column][where] += 1
            area[column][where] += float(row["area_um2"])
    columns = [c for c in [g[0] for g in groups] + ["resized synthesis", "ECO upsized"] if sum(count[c].values())]
    body = []
    for where in LEVELS[level]["interfaces"]:
        if not any(count[c][where] for c in columns):
            continue
        body.append([where] + ["%d / %.1f" % (count[c][where], area[c][where]) for c in columns])
    body.append(["total"] + ["%d / %.1f" % (sum(count[c].values()), sum(area[c].values())) for c in columns])
    return table("Added and changed cells of the final %s by the interface they serve (count / um2)" % level,
                 ["interface"] + columns, body)


# hold buffers by the check that needs them
def hold_report(level, stages, paths, margins):
    final = {r["instance"]: r for r in stages["6_final"]}
    macros = {r["instance"] for r in stages["6_final"] if r["type"] == "BLOCK"}
    holds = [r for r in stages["6_final"] if r["origin"] in ("hold", "eco_hold")]
    through = collections.defaultdict(list)
    by_endpoint = collections.defaultdict(dict)
    for path in paths:
        key = (path["corner"], path["mode"])
        known = by_endpoint[path["endpoint"]].get(key)
        if known is None or float(path["slack_ps"]) < float(known["slack_ps"]):
            by_endpoint[path["endpoint"]][key] = path
        for cell in path["hold_cells"].split():
            through[cell].append(path)
    if len(paths) < 1000:
        fail("only %d hold paths were read" % len(paths))

    first_stage = {}
    for stage in stages:
        for row in stages[stage]:
            first_stage.setdefault(row["instance"], stage)

    records = []
    for row in holds:
        name = row["instance"]
        ends = {p["endpoint"] for p in through.get(name, [])}
        if not ends:
            ends = {load for load in row["chain_loads"].split() if load in by_endpoint}
        record = {"name": name, "endpoints": sorted(ends), "interface": row["interface"],
                  "margin": margins[row["origin"]], "step": STEPS.get(first_stage[name], first_stage[name]),
                  "area": float(final[name]["area_um2"])}
        for key in ANALYSES:
            worst = None
            candidates = [p for p in through.get(name, []) if (p["corner"], p["mode"]) == key]
            if not candidates:
                candidates = [by_endpoint[end][key] for end in ends if key in by_endpoint[end]]
            for path in candidates:
                slack = float(path["slack_ps"])
                delay = float(path["hold_delay_ps"]) if name in path["hold_cells"].split() else 0.0
                if worst is None or slack - delay < worst[0]:
                    worst = (slack - delay, slack, path)
            record[key] = worst
        records.append(record)

    def needed(record, key):
        return record[key] is not None and record[key][0] < record["margin"]

    def kind_of(path):
        end = path["endpoint"]
        pin = end.rsplit("/", 1)[-1] if "/" in end else "port"
        start = path["startpoint"]
        launch, capture = path["launch"], path["capture"]
        group = "%s -> %s" % (launch, capture)
        crossing = launch != capture and "-" not in (launch, capture)
        if "/" not in end:
            target = "output port"
        elif end.rsplit("/", 1)[0] in macros:
            target = "macro scan pin" if pin.startswith(("scan_in", "scan_en")) else "macro pin"
        elif pin == "SI":
            target = "scan link (SI)"
        elif pin == "ENA":
            target = "clock gate enable"
        else:
            target = "register data (%s)" % pin
        if "/" not in start:
            source = "input port"
        else:
            source = "macro" if start.rsplit("/", 1)[0] in macros else "register"
        return group, crossing, target, source

    corner_rows = collections.Counter()
    group_rows = collections.Counter()
    group_area = collections.Counter()
    flagged = []
    for record in records:
        corners = [c for c in ("SS", "FF") if any(needed(record, (c, m)) for m in ("func", "shift"))]
        modes = [m for m in ("func", "shift") if any(needed(record, (c, m)) for c in ("SS", "FF"))]
        corner_label = {("SS",): "SS only", ("FF",): "FF only", ("SS", "FF"): "SS and FF"}.get(
            tuple(corners), "neither (slack without it at or over the margin)")
        mode_label = {("func",): "func only", ("shift",): "shift only",
                      ("func", "shift"): "func and shift"}.get(tuple(modes), "-")
        if not record["endpoints"] or all(record[k] is None for k in ANALYSES):
            corner_label, mode_label = "not on a timed hold path", "-"
        record["corners"] = corners
        corner_rows[(corner_label, mode_label)] += 1
        binding = [record[k] for k in ANALYSES if record[k] is not None]
        if binding:
            worst = min(binding, key=lambda item: item[0])
            group, crossing, target, source = kind_of(worst[2])
            label = (group, "crossing" if crossing else "same clock", target, source, mode_label)
            record["cause"] = cause(level, worst[2], macros)
        else:
            label = ("-", "-", "-", "-", mode_label)
            record["cause"] = "no timed hold path"
        group_rows[label] += 1
        group_area[label] += record["area"]
        over = mode_label == "shift only" and label[2] not in ("scan link (SI)", "macro scan pin", "output port")
        if over:
            flagged.append((record, label))
    return records, corner_rows, group_rows, group_area, flagged


# the cause of a hold buffer is the check of its binding path: a scan link from a register's Q to the
# next SI, an input port by its interface, a macro pin at either end, or a functional register path
def cause(level, path, macros):
    start, end = path["startpoint"], path["endpoint"]
    start_cell = start.rsplit("/", 1)[0] if "/" in start else None
    end_cell, _, end_pin = end.rpartition("/")
    if start_cell is None:
        return "input port, " + port_interface(level, start)
    if end_pin == "SI" and start_cell not in macros and end_cell not in macros:
        return "scan link, Q to SI"
    if start_cell in macros or end_cell in macros:
        return LEVELS[level]["macro_pins"]
    if end_cell:
        return "register to register, functional"
    return "other"


def cause_order(level):
    inputs = ["input port, " + where for where in LEVELS[level]["inputs"]]
    return ["scan link, Q to SI"] + inputs + [LEVELS[level]["macro_pins"], "register to register, functional", "other"]


def cause_table(level, records):
    steps = []
    for record in records:
        if record["step"] not in steps:
            steps.append(record["step"])
    steps.sort(key=lambda step: list(STEPS.values()).index(step) if step in STEPS.values() else 99)
    count = collections.defaultdict(collections.Counter)
    area = collections.Counter()
    for record in records:
        count[record["cause"]][record["step"]] += 1
        count[record["cause"]]["all"] += 1
        area[record["cause"]] += record["area"]
        for corner in record["corners"]:
            count[record["cause"]]["needed " + corner] += 1
    known = cause_order(level)
    order = known + sorted(c for c in count if c not in known)
    body = []
    for name in order:
        body.append([name] + [count[name][s] for s in steps] + [count[name]["all"], "%.1f" % area[name],
                                                                 count[name]["needed FF"], count[name]["needed SS"]])
    body.append(["total"] + [sum(count[c][s] for c in count) for s in steps] +
                [len(records), "%.1f" % sum(area.values()),
                 sum(count[c]["needed FF"] for c in count), sum(count[c]["needed SS"] for c in count)])
    return table("Hold buffers of %s by cause (the check of the binding path) and by the repair that "
                 "inserted them; needed = slack without the chain under the margin" % level,
                 ["cause"] + steps + ["buffers", "um2", "needed at FF", "needed at SS"], body)


# budget of the binding fast-corner check: slack = data arrival - (capture clock + hold time +
# uncertainty - common path pessimism). the derate is what the clock terms lose against the same
# clock pins timed without derates, and the skew is what is left.
def budget(record, uncertainty_sdc):
    binding = [record[k] for k in (("FF", "func"), ("FF", "shift")) if record[k] is not None]
    if not binding:
        return None
    path = min(binding, key=lambda item: item[0])[2]
    names = ("hold_time_ps", "required_ps", "arrival_ps", "capture_ps", "capture_pin_ps", "launch_ps",
             "early_common_ps", "late_common_ps", "nominal_capture_ps", "nominal_launch_ps",
             "nominal_early_common_ps", "nominal_late_common_ps", "hold_delay_ps")
    if "-" in [path[k] for k in names]:
        fail("%s: binding path %s -> %s has no launch or capture clock" % (
            record["name"], path["startpoint"], path["endpoint"]))
    value = {k: float(path[k]) for k in names}
    where = "%s: the path %s -> %s" % (record["name"], path["startpoint"], path["endpoint"])
    if abs(value["capture_pin_ps"] - value["capture_ps"]) > 0.01:
        fail("%s captures at %.3f ps, and its clock pin reads %.3f" % (where, value["capture_ps"], value["capture_pin_ps"]))
    pessimism = value["late_common_ps"] - value["early_common_ps"]
    uncertainty = value["required_ps"] - value["capture_ps"] - value["hold_time_ps"] + pessimism
    if abs(uncertainty - uncertainty_sdc) > 0.1:
        fail("%s leaves %.2f ps of uncertainty, not %.2f, so its clock figures are read wrong" % (
            where, uncertainty, uncertainty_sdc))
    clock = value["capture_ps"] - value["launch_ps"] - pessimism
    skew = value["nominal_capture_ps"] - value["nominal_launch_ps"] - (
        value["nominal_late_common_ps"] - value["nominal_early_common_ps"])
    data = value["arrival_ps"] - value["launch_ps"] - value["hold_delay_ps"]
    required = value["hold_time_ps"] + uncertainty + clock + record["margin"]
    return {"hold time": value["hold_time_ps"], "uncertainty": uncertainty, "derate": clock - skew,
            "skew": skew, "margin": record["margin"], "required": required, "data path": data}


BUDGET = ["hold time", "uncertainty", "derate", "skew", "margin", "required", "data path"]


def budget_table(level, records, uncertainty):
    by_cause = collections.defaultdict(list)
    for record in records:
        record["budget"] = budget(record, uncertainty)
        if record["budget"] is not None:
            by_cause[record["cause"]].append(record["budget"])
    known = cause_order(level)
    order = [c for c in known if c in by_cause] + sorted(c for c in by_cause if c not in known)
    body = []
    for name in order:
        items = by_cause[name]
        row = [name, len(items)]
        for column in BUDGET:
            values = [item[column] for item in items]
            worst = min(values) if column == "data path" else max(values)
            row.append("%.1f / %.1f" % (statistics.median(values), worst))
        body.append(row)
    return table("Hold budget of %s at FF by cause, median / worst of the buffers' binding checks, ps "
                 "(uncertainty %.0f ps in the constraints; data path from the launch clock pin, or a port's "
                 "reference register, with the input delay and without the buffers, worst = shortest)"
                 % (level, uncertainty),
                 ["cause", "buffers"] + BUDGET, body)


def hold_tables_text(records, corner_rows, group_rows, group_area, flagged):
    output = []
    body = [[c, m, n] for (c, m), n in sorted(corner_rows.items(), key=lambda item: -item[1])]
    output.append(table("Hold buffers by the corner and mode whose check needs them (slack of the endpoint "
                        "less the buffers' own delay under the margin)", ["corner", "mode", "buffers"], body))
    body = [[g, s, t, src, m, n, "%.1f" % group_area[(g, s, t, src, m)]]
            for (g, s, t, src, m), n in sorted(group_rows.items(), key=lambda item: -item[1])]
    output.append(table("Hold buffers by path group (worst check without the buffers)",
                        ["clocks", "kind", "endpoint", "start", "needed in", "buffers", "um2"], body))
    summary = collections.Counter()
    for record, label in flagged:
        summary[(label[0], label[1], label[2])] += 1
    body = [[g, s, t, n] for (g, s, t), n in sorted(summary.items(), key=lambda item: -item[1])]
    output.append(table("Hold buffers needed only by the shift mode on functional inputs, which scan_en "
                        "deselects in shift", ["clocks", "kind", "endpoint", "buffers"], body))
    return "\n".join(output)


def chain_report(records, name_pattern):
    lines = ["", "Hold buffers whose binding path starts or ends at %s" % name_pattern, ""]
    picked = [r for r in records if any(r[k] is not None and re.search(
        name_pattern, r[k][2]["startpoint"] + " " + r[k][2]["endpoint"]) for k in ANALYSES)]
    for record in picked:
        parts = []
        for key in ANALYSES:
            item = record[key]
            if item is None:
                parts.append("%s %s: no hold check" % key)
            else:
                path = item[2]
                parts.append("%s %s: %s -> %s, slack %.1f ps, %.1f ps without the chain of %d" % (
                    key[0], key[1], path["launch"], path["capture"], item[1], item[0],
                    len(path["hold_cells"].split())))
        ends = {record[k][2]["startpoint"] + " -> " + record[k][2]["endpoint"] for k in ANALYSES if record[k] is not None}
        lines.append("%s (%s): %s" % (record["name"], ", ".join(sorted(ends)), "; ".join(parts)))
    return "\n".join(lines)


def bump_text():
    path = os.path.join(ROOT, "signoff", "bump_sources.py")
    spec = importlib.util.spec_from_file_location("bump_sources", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    body = []
    for rail, (first, offset) in module.RAILS.items():
        points = module.points(first, offset)
        columns = []
        x = first
        while x + module.PAD / 2 <= module.DIE[0]:
            columns.append(x)
            x += module.PITCH
        rows = []
        y = first
        while y + module.PAD / 2 <= module.DIE[1]:
            rows.append(y)
            y += module.PITCH
        if len(points) != 8 * len(columns) * len(rows):
            fail("%s: %d source points for %d bumps" % (rail, len(points), len(columns) * len(rows)))
        straps = sorted({px for px, _ in points})
        body.append([rail, len(columns) * len(rows), "%.0f to %.0f step %.0f (%d)" % (columns[0], columns[-1], module.PITCH, len(columns)),
                     "%.0f to %.0f step %.0f (%d)" % (rows[0], rows[-1], module.PITCH, len(rows)),
                     "%.0f" % module.PAD, "%.0f to %.0f" % (straps[0], straps[-1]), len(points)])
    return table("Bumps of the top by rail, from signoff/bump_sources.py (die %.3f x %.1f um)" % module.DIE,
                 ["rail", "bumps", "x um (columns)", "y um (rows)", "pad um", "M9 strap x um", "source points"], body)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(LEVELS), default="l1d")
    parser.add_argument("--out")
    parser.add_argument("--flow")
    parser.add_argument("--def-file")
    parser.add_argument("--spef")
    parser.add_argument("--slice-views", default=os.path.join(ROOT, "build", "l1d_slice", "abstract"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--router", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--cores", default="0-3")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    build = os.path.join(ROOT, "build", args.level)
    args.out = args.out or os.path.join(build, "reports", "cells")
    args.flow = args.flow or os.path.join(build, "flow")
    args.def_file = args.def_file or os.path.join(build, "final", args.level + ".def")
    args.spef = args.spef or os.path.join(build, "final", args.level + ".spef")
    os.makedirs(args.out, exist_ok=True)

    margins = {"hold": config_value(args.level, "HOLD_SLACK_MARGIN")}
    if args.level == "l1d":
        margins["eco_hold"] = config_value(args.level, "ECO_HOLD_PS")
    uncertainty = hold_uncertainty(args.level)

    stages = stage_tables(args, LEVELS[args.level]["stages"])
    counts, text = breakdown(args.level, stages)
    text.append(barred_cells(args.level, stages))
    text.append(interfaces(args.level, stages))
    paths = hold_tables(args)
    records, corner_rows, group_rows, group_area, flagged = hold_report(args.level, stages, paths, margins)
    text.append(cause_table(args.level, records))
    text.append(budget_table(args.level, records, uncertainty))
    text.append(hold_tables_text(records, corner_rows, group_rows, group_area, flagged))
    if args.level == "l1d":
        text.append(chain_report(records, r"u_ahb_regs\.(request_select|counter_busy)"))
        text.append(bump_text())

    with open(os.path.join(args.out, "cells.tsv"), "w") as handle:
        handle.write("instance\tmaster\torigin\tsequential\n")
        for row in stages["6_final"]:
            handle.write("\t".join([row["instance"], row["master"], row["origin"], row["sequential"]]) + "\n")
    columns = ["buffer", "cause", "step", "interface", "endpoints"]
    columns += ["%s_%s_%s" % (c, m, kind) for c, m in ANALYSES for kind in ("slack_ps", "without_ps")]
    columns += ["FF_" + name.replace(" ", "_") + "_ps" for name in BUDGET]
    with open(os.path.join(args.out, "hold_buffers.tsv"), "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for record in records:
            cells = [record["name"], record["cause"], record["step"], record["interface"] or "-",
                     " ".join(record["endpoints"]) or "-"]
            for key in ANALYSES:
                item = record[key]
                cells += ["-", "-"] if item is None else ["%.2f" % item[1], "%.2f" % item[0]]
            cells += ["-"] * len(BUDGET) if record["budget"] is None else \
                ["%.2f" % record["budget"][name] for name in BUDGET]
            handle.write("\t".join(cells) + "\n")
    report = "\n".join(text)
    with open(os.path.join(args.out, "breakdown.txt"), "w") as handle:
        handle.write(report + "\n")
    print(report)


if __name__ == "__main__":
    main()
