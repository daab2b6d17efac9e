#!/bin/sh
# ==============================================================================
# stage.sh
# Runs a flow stage when its inputs' content changes
# ==============================================================================
#
# Usage: stage.sh NAME BUILD_DIR OUTPUT INPUT... -- COMMAND...
#
# The stamp of a stage is the SHA-256 of its command and of the content of
# every input, the previous stage's stamp among them. The stage is skipped
# when its stamp matches and its output exists.

set -eu

name=$1
build=$2
output=$3
shift 3

inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
if [ $# -eq 0 ]; then
    echo "stage.sh: $name has no command" >&2
    exit 2
fi
shift

mkdir -p "$build/stamps" "$build/logs"
stamp="$build/stamps/$name"

for input in $inputs; do
    if [ ! -f "$input" ]; then
        echo "stage.sh: $name needs $input, which is missing" >&2
        exit 1
    fi
done

sum=$( { echo "$*"; for input in $inputs; do echo "$input"; cat "$input"; done; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    echo "$name: inputs unchanged, stage kept"
    exit 0
fi

rm -f "$stamp"
echo "$name: running"
/usr/bin/time -f "$name: %e s elapsed, %M kB peak memory" -o "$build/logs/$name.time" "$@"
cat "$build/logs/$name.time"
echo "$sum" > "$stamp"
