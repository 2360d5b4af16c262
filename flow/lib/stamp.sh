#!/bin/bash
# Stage content stamp

set -euo pipefail
stamp=$1
shift
text=""
if [ "${1:-}" = "--text" ]; then
    text=$2
    shift 2
fi

# Hash the inputs' contents with any settings given as text
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        exit 1
    fi
done
hash=$( { printf '%s\n' "$text"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only when the hash changes, so that make follows the
# inputs' contents and not their dates
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
    echo "stamp: $(basename "$stamp") changed"
fi
