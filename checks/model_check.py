#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# the model is written from the same netlist, parasitics and derates, so the two sides differ only where
# the model's tables interpolate between their index points and merge rise and fall. 5 ps stays under the
# 8 ps hold uncertainty, so a model that is off by more could hide a hold miss at the chip.
TOLERANCE_PS = 5.0
TIME_LIMIT_S = 1200


def wrapper(netlist, path):
    header = []
    with open(netlist) as handle:
        for line in handle:
            if line.lstrip().startswith(("input", "output", "inout")):
                header.append(line.strip())
            elif header and not line.strip():
                break
    ports = [re.split(r"\s+", line.rstrip(";"))[-1] for line in header]
    if not ports:
        raise SystemExit(f"MODEL CHECK FAIL: no port declarations in {netlist}")
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    text = "module l1d_model (" + ", ".join(ports) + ");\n  " + "\n  ".join(header)
    text += f"\n  l1d u_model (\n    {connections}\n  );\nendmodule\n"
    Path(path).write_text(text)


def plant_fault(model, path, pin, shift):
    text = Path(model).read_text()
    start = text.find(f'pin("{pin}")')
    arc = text.find("timing()", start) if start >= 0 else -1
    if arc < 0:
        raise SystemExit(f"MODEL FAULT FAIL: no arc of {pin} in {model}")
    ends = [at for at in (text.find("timing()", arc + 1), text.find("pin(", arc)) if at > 0]
    end = min(ends) if ends else len(text)

    def shifted(table):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + shift:g}", table.group(2))
        return table.group(1) + values + table.group(3)

    block, count = re.subn(r"((?:cell_rise|cell_fall)\([^)]*\)\s*\{\s*values\()([^;]*)(\);)", shifted, text[arc:end])
    if count != 2:
        raise SystemExit(f"MODEL FAULT FAIL: the first arc of {pin} has {count} delay tables, 2 expected")
    Path(path).write_text(text[:arc] + block + text[end:])


def run_side(side, args, work, env):
    figures = work / f"{side}_{args.corner}.txt"
    log = work / f"{side}_{args.corner}.log"
    figures.unlink(missing_ok=True)
    env = dict(env, SIDE=side, CORNER=args.corner, FIGURES=str(figures))
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_splash", "-exit", "-threads", "2", str(Path(__file__).with_suffix(".tcl"))],
                                    stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"MODEL CHECK FAIL: the {side} session ran out of its {TIME_LIMIT_S} s, see {log}")
    if result.returncode != 0 or not figures.exists():
        raise SystemExit(f"MODEL CHECK FAIL: the {side} session ended with {result.returncode}, see {log}")
    values = {}
    for line in figures.read_text().splitlines():
        words = line.split()
        if len(words) != 5:
            raise SystemExit(f"MODEL CHECK FAIL: unparsed line in {figures}: {line}")
        values[words[0]] = {words[1]: float(words[2]), words[3]: float(words[4])}
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=["slow", "typical", "fast"])
    parser.add_argument("--model", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--slice-lib", required=True)
    parser.add_argument("--constraints", required=True, help="the constraints of the timing views, for their clocks")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--fault", action="store_true", help="alter one arc of the model by 20 ps; the check must refuse it")
    args = parser.parse_args()

    for path in (args.model, args.netlist, args.spef, args.slice_lib, args.constraints):
        if not os.path.isfile(path):
            raise SystemExit(f"MODEL CHECK FAIL: {path} is missing")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.fault:
        altered = work / f"l1d_{args.corner}_fault.lib"
        plant_fault(args.model, altered, "l2_fill_ready", 20.0)
        args.model = str(altered)
    wrapper(args.netlist, work / "l1d_model.v")
    env = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"), NETLIST=args.netlist,
               SPEF=args.spef, SLICE_LIB=args.slice_lib, MODEL_LIB=args.model, WRAPPER=str(work / "l1d_model.v"),
               VIEW_SDC=args.constraints)
    netlist = run_side("netlist", args, work, env)
    model = run_side("model", args, work, env)

    lines = [f"model check of {args.model} against {args.netlist} with {args.spef} at {args.corner}",
             f"tolerance {TOLERANCE_PS:.1f} ps", "",
             f"{'group':<14} {'figure':<20} {'netlist ps':>10} {'model ps':>10} {'difference':>10}"]
    failures = 0
    if not netlist:
        failures += 1
        lines.append("no port group was timed")
    for group, figures in netlist.items():
        for name, value in figures.items():
            other = model.get(group, {}).get(name)
            if other is None:
                failures += 1
                lines.append(f"{group:<14} {name:<20} {value:>10.2f} {'none':>10}  FAIL")
                continue
            difference = other - value
            verdict = "" if abs(difference) <= TOLERANCE_PS else "  FAIL"
            failures += bool(verdict)
            lines.append(f"{group:<14} {name:<20} {value:>10.2f} {other:>10.2f} {difference:>+10.2f}{verdict}")
    lines.append("")
    lines.append(f"MODEL CHECK {args.corner} " + (f"FAIL {failures}" if failures else "PASS"))
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.fault:
        refused = [line for line in lines if line.startswith("l2_fill_ready") and line.endswith("FAIL")]
        if failures and len(refused) == failures:
            print("MODEL FAULT PASS: the check refused the l2_fill_ready arc moved by 20 ps")
            return 0
        print(f"MODEL FAULT FAIL: the check gave {failures} failures for the l2_fill_ready arc moved by 20 ps")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
