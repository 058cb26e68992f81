"""Cells of the top by origin and stage, its hold buffers by the check that needs them, the power of
both levels from their sign-off runs, and the bump positions of the top's supply.

The stage databases are read by the router (OPENROAD_EXE) with top_cell_breakdown.tcl, and the hold
paths by OpenROAD's timer on the routed DEF and parasitics, one session for each mode and corner.
Everything is written under --out, and the tables are printed. Any missing input, failed run or
unknown cell name stops the script with a non-zero exit.
"""

import argparse
import collections
import concurrent.futures
import csv
import gzip
import importlib.util
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "flow", "scripts", "top_cell_breakdown.tcl")
STAGES = ["1_synth", "2_floorplan", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp",
          "3_6_place_repair_timing", "4_cts", "5_1_grt", "5_2_route", "6_final"]
SHOWN = {"1_synth": "synth", "2_floorplan": "floorplan", "3_3_place_gp": "global pl.",
         "3_4_place_resized": "resized", "3_5_place_dp": "detailed pl.",
         "3_6_place_repair_timing": "place repair", "4_cts": "clock tree", "5_1_grt": "global rt.",
         "5_2_route": "routed", "6_final": "final"}
# hold margin of the flow (HOLD_SLACK_MARGIN in flow/l1d/config.mk), in ps
HOLD_MARGIN = 10.0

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
    ("hold", "hold buffers hold*"),
    ("eco_hold", "ECO hold buffers eco_hold_*"),
]
APART = [("filler", "filler"), ("decap", "decap"), ("tap", "tap and edge"), ("slice", "l1d_slice")]
PREFIXES = [
    (r"^eco_hold_\d", "eco_hold"), (r"^hold\d", "hold"), (r"^(input|output)\d", "port_io"),
    (r"^port_buffer\d", "port_edge"), (r"^rebuffer\d", "rebuffer"), (r"^load_slew\d", "load_slew"),
    (r"^max_length\d", "max_length"), (r"^wire\d", "wire"), (r"^split\d", "split"),
    (r"^(gate_)?clone\d", "clone"), (r"^remap\d", "remap"), (r"^clkbuf_", "clkbuf"),
    (r"^clkload\d", "clkload"),
]
INTERFACES = ["LSU request lanes", "LSU responses", "writeback lanes", "L2 request", "L2 fill",
              "AHB/config", "scan and reset ports"] + ["slice %d link" % n for n in range(8)] + \
             ["several slices", "internal spine logic", "clock", "untraced"]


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


# stage databases
def stage_tables(args):
    results = os.path.join(args.flow, "results", "asap7", "l1d", "base")
    jobs = []
    for stage in STAGES:
        database = os.path.join(results, stage + ".odb")
        if not os.path.exists(database):
            fail("missing " + database)
        table = os.path.join(args.out, "stage_%s.tsv" % stage)
        env = dict(os.environ, CELLS_STEP="stage", CELLS_DB=database, CELLS_TSV=table)
        command = ["taskset", "-c", args.cores, args.router, "-no_init", "-exit", SCRIPT]
        jobs.append((command, env, os.path.join(args.out, "stage_%s.log" % stage)))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        list(pool.map(lambda job: run(*job), jobs))
    return {stage: read_tsv(os.path.join(args.out, "stage_%s.tsv" % stage)) for stage in STAGES}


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
    files.append(os.path.join(args.slice_views, "l1d_slice_%s.lib" % view))
    files += [os.path.join(kit, "fakeram_32x46.lib"), os.path.join(kit, "fakeram_256x128.lib")]
    for path in files:
        if not os.path.exists(path):
            fail("missing " + path)
    return files


def hold_tables(args):
    lef = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef, "asap7_tech_1x_201209.lef"),
            os.path.join(lef, "asap7sc7p5t_28_R_1x_220121a.lef"),
            os.path.join(lef, "asap7sc7p5t_28_L_1x_220121a.lef"),
            os.path.join(args.slice_views, "l1d_slice.lef")]
    inputs = lefs + [args.def_file, args.spef]
    for path in inputs:
        if not os.path.exists(path):
            fail("missing " + path)
    jobs = []
    for index, (corner, mode) in enumerate((c, m) for c in ("SS", "FF") for m in ("func", "shift")):
        table = os.path.join(args.out, "hold_%s_%s.tsv" % (corner, mode))
        env = dict(os.environ, CELLS_STEP="hold", CELLS_CORNER=corner, CELLS_MODE=mode,
                   CELLS_LEFS=" ".join(lefs), CELLS_DEF=args.def_file, CELLS_SPEF=args.spef,
                   CELLS_LIBS=" ".join(libraries(args, corner)),
                   CELLS_SDC=os.path.join(ROOT, "constraints", "l1d_%s.sdc" % mode),
                   CELLS_HOLD_TSV=table)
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
        return "slice"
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


def port_interface(port):
    for prefix, where in (("lsu_req_", "LSU request lanes"), ("wb_", "writeback lanes"),
                          ("l2_req_", "L2 request"), ("l2_fill_", "L2 fill"), ("ahb_", "AHB/config"),
                          ("scan_", "scan and reset ports"), ("rst_", "scan and reset ports"),
                          ("clk_", "clock")):
        if port.startswith(prefix):
            return where
    fail("port %s has no interface" % port)


def module_interface(module):
    if module.startswith("gen_port[") or module == "u_req_xbar":
        return "LSU request lanes"
    return {"u_rsp_xbar": "LSU responses", "u_l2_arb": "L2 request", "u_fill_router": "L2 fill",
            "u_ahb_regs": "AHB/config", "u_perf_counters": "AHB/config"}.get(module, "internal spine logic")


def interface(row):
    anchors = row["anchors"].split()
    if not anchors:
        return "untraced"
    ports = [a[5:] for a in anchors if a.startswith("port:")]
    slices = sorted({a[6:] for a in anchors if a.startswith("slice:")})
    modules = [a[7:] for a in anchors if a.startswith("module:")]
    if ports:
        return collections.Counter(port_interface(p) for p in ports).most_common(1)[0][0]
    if slices:
        return "slice %s link" % slices[0][-1] if len(slices) == 1 else "several slices"
    return collections.Counter(module_interface(m) for m in modules).most_common(1)[0][0]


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


def breakdown(stages):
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

    header = ["class"] + [SHOWN[s] for s in STAGES] + ["area um2 (final)"]
    body = []
    for key, label in CLASSES:
        if not any(counts[s][0][key] for s in STAGES):
            continue
        body.append([label] + [counts[s][0][key] for s in STAGES] + ["%.1f" % counts["6_final"][1][key]])
    totals = ["total, fill, taps and slices apart"]
    for stage in STAGES:
        totals.append(sum(counts[stage][0][k] for k, _ in CLASSES))
    totals.append("%.1f" % sum(counts["6_final"][1][k] for k, _ in CLASSES))
    body.append(totals)
    for key, label in APART:
        body.append([label + " (apart)"] + [counts[s][0][key] for s in STAGES] +
                    ["%.1f" % counts["6_final"][1][key]])
    output.append(table("Cells of the top by origin and stage", header, body))

    # resized and remapped synthesis cells, and the ECO's upsizing
    body = []
    previous = {r["instance"]: r for r in stages["1_synth"]}
    for stage in STAGES[1:]:
        now = {r["instance"]: r for r in stages[stage]}
        changed = [n for n in synthesis if n in now and now[n]["master"] != floorplan_master.get(n, first_master[n])]
        step = [n for n in now if n in previous and now[n]["master"] != previous[n]["master"]
                and now[n]["origin"] not in ("filler", "decap", "tap", "slice")]
        removed = len([n for n in previous if n not in now and previous[n].get("origin") in
                       ("synthesis", "clock_gate")])
        growth = sum(float(now[n]["area_um2"]) - float(previous[n]["area_um2"]) for n in step)
        body.append([SHOWN[stage], len(step), "%+.2f" % growth, removed, len(changed)])
        previous = now
    output.append(table("Cells given another master at each stage (in place), and synthesis cells removed",
                        ["stage", "new master", "area change um2", "synthesis cells removed",
                         "synthesis cells off their floorplan master"], body))
    return counts, output


def interfaces(stages):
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
        where = interface(row) if row["origin"] not in ("filler", "decap", "tap", "slice") else None
        row["interface"] = where
        columns = [label for label, kinds in groups if row["origin"] in kinds]
        if row["origin"] in ("synthesis", "clock_gate") and row["master"] != placed_master.get(row["instance"], row["master"]):
            columns.append("resized synthesis")
        if row["instance"] in route and row["master"] != route[row["instance"]]:
            columns.append("ECO upsized")
        for column in columns:
            count[column][where] += 1
            area[column][where] += float(row["area_um2"])
    columns = [g[0] for g in groups] + ["resized synthesis", "ECO upsized"]
    body = []
    for where in INTERFACES:
        if not any(count[c][where] for c in columns):
            continue
        body.append([where] + ["%d / %.1f" % (count[c][where], area[c][where]) for c in columns])
    body.append(["total"] + ["%d / %.1f" % (sum(count[c].values()), sum(area[c].values())) for c in columns])
    return table("Added and changed cells of the final top by the interface they serve (count / um2)",
                 ["interface"] + columns, body)


# hold buffers by the check that needs them
def hold_report(stages, paths):
    final = {r["instance"]: r for r in stages["6_final"]}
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

    analyses = [("SS", "func"), ("FF", "func"), ("SS", "shift"), ("FF", "shift")]
    records = []
    for row in holds:
        name = row["instance"]
        ends = {p["endpoint"] for p in through.get(name, [])}
        if not ends:
            ends = {load for load in row["chain_loads"].split() if load in by_endpoint}
        record = {"name": name, "endpoints": sorted(ends), "interface": row["interface"]}
        for key in analyses:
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
        return record[key] is not None and record[key][0] < HOLD_MARGIN

    def kind_of(path):
        end = path["endpoint"]
        pin = end.rsplit("/", 1)[-1] if "/" in end else "port"
        start = path["startpoint"]
        launch, capture = path["launch"], path["capture"]
        group = "%s -> %s" % (launch, capture)
        crossing = launch != capture and "-" not in (launch, capture)
        if "/" not in end:
            target = "output port"
        elif end.startswith("u_slice_"):
            target = "slice pin" if pin not in ("scan_in", "scan_en") and not pin.startswith("scan_in") else "slice scan pin"
        elif pin == "SI":
            target = "scan link (SI)"
        elif pin == "ENA":
            target = "clock gate enable"
        else:
            target = "register data (%s)" % pin
        source = "input port" if "/" not in start else ("slice" if start.startswith("u_slice_") else "register")
        return group, crossing, target, source

    corner_rows = collections.Counter()
    group_rows = collections.Counter()
    group_area = collections.Counter()
    flagged = []
    for record in records:
        corners = [c for c in ("SS", "FF") if any(needed(record, (c, m)) for m in ("func", "shift"))]
        modes = [m for m in ("func", "shift") if any(needed(record, (c, m)) for c in ("SS", "FF"))]
        corner_label = {("SS",): "SS only", ("FF",): "FF only", ("SS", "FF"): "SS and FF"}.get(
            tuple(corners), "neither (slack without it at or over %.0f ps)" % HOLD_MARGIN)
        mode_label = {("func",): "func only", ("shift",): "shift only",
                      ("func", "shift"): "func and shift"}.get(tuple(modes), "-")
        if not record["endpoints"] or all(record[k] is None for k in analyses):
            corner_label, mode_label = "not on a timed hold path", "-"
        corner_rows[(corner_label, mode_label)] += 1
        binding = [record[k] for k in analyses if record[k] is not None]
        area = float(final[record["name"]]["area_um2"])
        if binding:
            worst = min(binding, key=lambda item: item[0])
            group, crossing, target, source = kind_of(worst[2])
            label = (group, "crossing" if crossing else "same clock", target, source, mode_label)
        else:
            label = ("-", "-", "-", "-", mode_label)
        group_rows[label] += 1
        group_area[label] += area
        over = mode_label == "shift only" and label[2] not in ("scan link (SI)", "slice scan pin", "output port")
        if over:
            flagged.append((record, label))
    return records, corner_rows, group_rows, group_area, flagged


def hold_tables_text(records, corner_rows, group_rows, group_area, flagged):
    output = []
    body = [[c, m, n] for (c, m), n in sorted(corner_rows.items(), key=lambda item: -item[1])]
    output.append(table("Hold buffers by the corner and mode whose check needs them (slack of the endpoint "
                        "less the buffers' own delay under %.0f ps)" % HOLD_MARGIN,
                        ["corner", "mode", "buffers"], body))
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
    keys = (("SS", "func"), ("FF", "func"), ("SS", "shift"), ("FF", "shift"))
    picked = [r for r in records if any(r[k] is not None and re.search(
        name_pattern, r[k][2]["startpoint"] + " " + r[k][2]["endpoint"]) for k in keys)]
    for record in picked:
        parts = []
        for key in (("SS", "func"), ("FF", "func"), ("SS", "shift"), ("FF", "shift")):
            item = record[key]
            if item is None:
                parts.append("%s %s: no hold check" % key)
            else:
                path = item[2]
                parts.append("%s %s: %s -> %s, slack %.1f ps, %.1f ps without the chain of %d" % (
                    key[0], key[1], path["launch"], path["capture"], item[1], item[0],
                    len(path["hold_cells"].split())))
        ends = {record[k][2]["startpoint"] + " -> " + record[k][2]["endpoint"] for k in keys if record[k] is not None}
        lines.append("%s (%s): %s" % (record["name"], ", ".join(sorted(ends)), "; ".join(parts)))
    return "\n".join(lines)


# power and bumps
def power_text(top, slice_run):
    output = []
    runs = {}
    for name, folder in (("l1d", top), ("l1d_slice", slice_run)):
        path = os.path.join(folder, "report.json")
        if not os.path.exists(path):
            fail("missing " + path)
        with open(path) as handle:
            report = json.load(handle)
        if report.get("verdict") != "PASS":
            fail("%s is not a passed run" % path)
        runs[name] = report["figures"]
        notes = report["checks"]["power"]["notes"]
        instances = read_tsv(os.path.join(folder, "power", "instances.tsv"))
        split = collections.Counter()
        for row in instances:
            group = "macro" if not re.search(r"_ASAP7_75t_[A-Z]+$", row["cell"]) else "cells"
            for column in ("internal_w", "switching_w", "leakage_w"):
                split[(group, column)] += float(row[column]) * 1e3
        runs[name]["split"] = split
        runs[name]["notes"] = notes

    top_figures, slice_figures = runs["l1d"], runs["l1d_slice"]
    rows = []
    for label, figures, count in (("l1d_slice, one", slice_figures, 1), ("l1d top cells", top_figures, 1)):
        split = figures["split"]
        cells = sum(split[("cells", c)] for c in ("internal_w", "switching_w", "leakage_w"))
        if abs(cells + figures["macro_power_mw"] - figures["power_mw"]) > 0.01:
            fail("%s: cells and macros do not add up to the total" % label)
        rows.append([label, "%.3f" % split[("cells", "internal_w")], "%.3f" % split[("cells", "switching_w")],
                     "%.3f" % split[("cells", "leakage_w")], "%.3f" % figures["clock_power_mw"],
                     "%.3f" % figures["macro_power_mw"], "%.3f" % figures["power_mw"]])
    eight = 8 * slice_figures["power_mw"]
    if abs(eight - top_figures["macro_power_mw"]) > 0.01:
        fail("the top's macro power %.3f mW is not eight slices (%.3f mW)" % (top_figures["macro_power_mw"], eight))
    whole = []
    for column in ("internal_w", "switching_w", "leakage_w"):
        whole.append(top_figures["split"][("cells", column)] + 8 * slice_figures["split"][("cells", column)])
    memory = 8 * slice_figures["macro_power_mw"]
    rows.append(["whole block (top + 8 slices)", "%.3f" % whole[0], "%.3f" % whole[1], "%.3f" % whole[2],
                 "%.3f" % (top_figures["clock_power_mw"] + 8 * slice_figures["clock_power_mw"]),
                 "%.3f" % memory, "%.3f" % top_figures["power_mw"]])
    output.append(table("Power at 1 GHz, test=workload, mode func, corner TT, mW (whole sign-off runs "
                        "%s and %s)" % (os.path.basename(top), os.path.basename(slice_run)),
                        ["level", "internal", "switching", "leakage", "clock (of these)", "macro", "total"], rows))
    macros = slice_figures["split"]
    liberty = sum(macros[("macro", c)] for c in ("internal_w", "switching_w", "leakage_w"))
    output.append("\nIn the slice, macro is the eight SRAMs: %.3f mW from their Liberty (internal %.3f, "
                  "switching %.3f, leakage %.3f) and %.3f mW from the sheet figures of the slice's "
                  "limits. The top counts each l1d_slice as one macro of %.3f mW, so its total of %.3f mW "
                  "is the whole block, and the whole-block row spreads the slices' share over the columns. "
                  "Notes of the runs: %s" % (
                      liberty, macros[("macro", "internal_w")], macros[("macro", "switching_w")],
                      macros[("macro", "leakage_w")], slice_figures["macro_power_mw"] - liberty,
                      slice_figures["power_mw"], top_figures["power_mw"],
                      " ".join(runs["l1d"]["notes"] + runs["l1d_slice"]["notes"])))
    return "\n".join(output)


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
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "cells"))
    parser.add_argument("--flow", default=os.path.join(ROOT, "build", "l1d", "flow"))
    parser.add_argument("--def-file", default=os.path.join(ROOT, "build", "l1d", "final", "l1d.def"))
    parser.add_argument("--spef", default=os.path.join(ROOT, "build", "l1d", "final", "l1d.spef"))
    parser.add_argument("--slice-views", default=os.path.join(ROOT, "build", "l1d_slice", "abstract"))
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--router", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--cores", default="0-3")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    stages = stage_tables(args)
    counts, text = breakdown(stages)
    text.append(interfaces(stages))
    paths = hold_tables(args)
    records, corner_rows, group_rows, group_area, flagged = hold_report(stages, paths)
    text.append(hold_tables_text(records, corner_rows, group_rows, group_area, flagged))
    text.append(chain_report(records, r"u_ahb_regs\.(request_select|counter_busy)"))
    text.append(power_text(os.path.join(args.signoff, "l1d.full"), os.path.join(args.signoff, "l1d_slice.full")))
    text.append(bump_text())

    with open(os.path.join(args.out, "hold_buffers.tsv"), "w") as handle:
        handle.write("buffer\tinterface\tendpoints\t" + "\t".join(
            "%s_%s_slack_ps\t%s_%s_without_ps" % (c, m, c, m) for c in ("SS", "FF") for m in ("func", "shift")) + "\n")
        for record in records:
            cells = []
            for key in (("SS", "func"), ("SS", "shift"), ("FF", "func"), ("FF", "shift")):
                item = record[key]
                cells += ["-", "-"] if item is None else ["%.2f" % item[1], "%.2f" % item[0]]
            handle.write("\t".join([record["name"], record["interface"] or "-", " ".join(record["endpoints"])] + cells) + "\n")
    report = "\n".join(text)
    with open(os.path.join(args.out, "breakdown.txt"), "w") as handle:
        handle.write(report + "\n")
    print(report)


if __name__ == "__main__":
    main()
