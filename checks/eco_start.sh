#!/bin/bash
# the rebuilt top against the digests of release 1.2's routed top: DIR holds l1d.def, l1d.v and l1d.spef
set -uo pipefail
folder=${1:?usage: checks/eco_start.sh DIR [DIGESTS]}
digests=${2:-eco/start.sha256}
status=0
count=0
while read -r digest name; do
  case $digest in ''|'#'*) continue ;; esac
  count=$((count + 1))
  if [ ! -f "$folder/$name" ]; then
    echo "ECO START FAIL $name: no file in $folder"
    status=1
    continue
  fi
  actual=$(sha256sum "$folder/$name" | cut -d' ' -f1)
  if [ "$actual" = "$digest" ]; then
    echo "ECO START PASS $name $digest"
  else
    echo "ECO START FAIL $name: $actual, release 1.2 has $digest"
    status=1
  fi
done < "$digests"
if [ $count -ne 3 ]; then
  echo "ECO START FAIL: $digests gives $count digests, not 3"
  status=1
fi
exit $status
