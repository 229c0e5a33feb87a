#!/usr/bin/env bash
# Stage input hash
# Usage: stamp.sh STAMP INPUT... [-- SETTING...]
set -euo pipefail
stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    files+=("$1")
    shift
done
[ $# -gt 0 ] && shift

# Fail on a missing input rather than hash around it
for file in "${files[@]}"; do
    [ -f "$file" ] || { echo "stamp: missing input $file" >&2; exit 1; }
done

# Rewrite the stamp only when the content changed, so that make redoes a stage
# on a change of content and never on a date alone
hash=$( { for file in "${files[@]}"; do echo "$file"; sha256sum < "$file"; done; echo "$@"; } | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
    echo "stamp: $(basename "$stamp" .hash) inputs changed"
fi
