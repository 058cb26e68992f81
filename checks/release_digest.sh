#!/bin/bash
# rebuilt files against the committed digests of their release. each line of DIGESTS names a file
# relative to ROOT (default the project's root). LABEL heads each line of the verdict, RELEASE names the
# release in a miss, and COUNT, where given, is the number of digests that DIGESTS must hold.
set -uo pipefail
digests=${1:?usage: checks/release_digest.sh DIGESTS [ROOT]}
root=${2:-.}
label=${LABEL:-RELEASE DIGEST}
release=${RELEASE:-the release}
status=0
count=0
while read -r digest name; do
  case $digest in ''|'#'*) continue ;; esac
  count=$((count + 1))
  if [ ! -f "$root/$name" ]; then
    echo "$label FAIL $name: no file in $root"
    status=1
    continue
  fi
  actual=$(sha256sum "$root/$name" | cut -d' ' -f1)
  if [ "$actual" = "$digest" ]; then
    echo "$label PASS $name $digest"
  else
    echo "$label FAIL $name: $actual, $release has $digest"
    status=1
  fi
done < "$digests"
if [ -n "${COUNT:-}" ] && [ $count -ne "$COUNT" ]; then
  echo "$label FAIL: $digests gives $count digests, not $COUNT"
  status=1
elif [ $count -eq 0 ]; then
  echo "$label FAIL: $digests gives no digest"
  status=1
fi
exit $status
