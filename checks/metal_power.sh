#!/bin/bash
# checks/metal_power.sh [--compare REPORT]
set -uo pipefail
limit_mw=0.05
config=${METAL_SIGNOFF_CONFIG:-signoff/l1d_metal.toml}
base_report=${BASE_REPORT:-build/signoff/l1d_base.full/report.json}
work=${METAL_POWER_WORK:-build/l1d_metal/power}

# sign-off's power item on the change's layout, through a copy of its configuration that names the
# base's design file, whose bench gives the base's workload
if [ "${1:-}" = "--compare" ]; then
  measured=${2:?usage: checks/metal_power.sh [--compare REPORT]}
else
  mkdir -p $work
  scratch=$work/l1d_metal_base_workload.toml
  sed 's|^design = .*|design = "designs/l1d_base.json"|' "$config" > $scratch
  if ! grep -q '^design = "designs/l1d_base.json"$' $scratch; then
    echo "METAL POWER FAIL: $config has no design line to replace"
    exit 1
  fi
  signoff run $scratch --only power -j 4 --out $work/signoff > $work/signoff.log 2>&1
  status=$?
  tail -3 $work/signoff.log
  if [ $status -ne 0 ] || ! grep -q '^PASS  *power' $work/signoff.log; then
    echo "METAL POWER FAIL: sign-off's power item did not pass on the base's workload (exit $status, $work/signoff.log)"
    exit 1
  fi
  measured=$work/signoff/report.json
fi

# block cell power, without the slices, against the base's on the same workload
python3 - "$measured" "$base_report" $limit_mw <<'EOF'
import json, sys
measured, base, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])

def cell_power(path):
    try:
        with open(path) as stream:
            figures = json.load(stream).get("figures", {})
    except (OSError, ValueError) as error:
        sys.exit(f"METAL POWER FAIL: cannot read {path}: {error}")
    values = [figures.get(name) for name in ("power_mw", "macro_power_mw")]
    if not all(isinstance(value, (int, float)) for value in values):
        sys.exit(f"METAL POWER FAIL: {path} has no power_mw or macro_power_mw")
    return values[0] - values[1]

change = cell_power(measured)
start = cell_power(base)
rise = change - start
verdict = "PASS" if rise <= limit else "FAIL"
print(f"METAL POWER {verdict}: cell power on the base's workload {change:.3f} mW against the base's {start:.3f} mW, "
      f"{rise:+.3f} mW (at most +{limit:g})")
sys.exit(0 if verdict == "PASS" else 1)
EOF
