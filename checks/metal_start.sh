#!/bin/bash
# the routed base top against the digests of the metal change's start: DIR holds l1d.def and l1d.v
folder=${1:?usage: checks/metal_start.sh DIR [DIGESTS]}
LABEL="METAL START" RELEASE="the metal change's start" COUNT=2 exec "$(dirname "$0")/release_digest.sh" "${2:-eco/hold/start.sha256}" "$folder"
