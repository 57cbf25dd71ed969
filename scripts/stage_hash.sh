#!/bin/sh
# Stage stamp by content

set -e
stamp=$1
shift

# Hash every input by base name and content, so a copied build folder keeps its stamps
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stage_hash: missing input $file" >&2
        exit 1
    fi
done
hash=$(for file in "$@"; do
    printf '%s %s\n' "$(basename "$file")" "$(sha256sum < "$file" | cut -d' ' -f1)"
done | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only when the hash changes, so make reruns a stage on content and never on a date
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    exit 0
fi
echo "$hash" > "$stamp"
echo "stage_hash: $(basename "$stamp" .stamp) inputs changed"
