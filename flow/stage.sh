#!/bin/bash
# Flow stage runner
# Usage: stage.sh STAMP SETTINGS INPUT... -- COMMAND...
# Runs COMMAND unless STAMP holds the hash of SETTINGS and of the content of
# every INPUT, so that a stage is redone when its inputs change, not their
# dates. A missing input fails the stage.
set -euo pipefail

stamp=$1
settings=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ $# -eq 0 ]; then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

name=$(basename "$stamp" .stamp)
hash=$({ printf '%s\n' "$settings"; sha256sum -- "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "flow: $name is up to date"
    exit 0
fi

# Run the stage and keep its log
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")/logs"
log="$(dirname "$stamp")/logs/$name.log"
echo "flow: running $name, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log"
    echo "flow: $name FAILED after $(( $(date +%s) - start )) s"
    exit 1
fi
echo "flow: $name done in $(( $(date +%s) - start )) s"
echo "$hash" > "$stamp"
