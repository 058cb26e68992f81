#!/bin/bash
# the rebuilt top against the digests of release 1.2's routed top: DIR holds l1d.def, l1d.v and l1d.spef
folder=${1:?usage: checks/eco_start.sh DIR [DIGESTS]}
LABEL="ECO START" RELEASE="release 1.2" COUNT=3 exec "$(dirname "$0")/release_digest.sh" "${2:-eco/start.sha256}" "$folder"
