#!/usr/bin/env bash
# =============================================================================
# stamp.sh
# Content stamp of a flow stage's inputs
# =============================================================================

# Usage: flow/stamp.sh STAMP INPUT...
# STAMP is rewritten only when the content of the inputs or the settings in
# DTE_STAMP_SETTINGS change, so make reruns a stage for a changed input and
# never for a newer time alone. An input FILE@Title stands for the section
# of FILE under that ruled title, and FILE@ for the lines above the first
# one, and FILE@json:KEY,KEY for those keys of a JSON file. A missing
# input, section or key is an error.

set -euo pipefail

stamp=$1
shift

sum=$(
    for input in "$@"; do
        file=${input%%@*}
        if [ ! -f "$file" ]; then
            echo "stamp: missing input $file" >&2
            exit 1
        fi
        if [ "$file" = "$input" ]; then
            sha256sum "$file" | cut -d' ' -f1
            continue
        fi
        section=${input#*@}
        if [ "${section#json:}" != "$section" ]; then
            python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
keys = sys.argv[2].split(",")
missing = [key for key in keys if key not in design]
if missing:
    sys.exit("stamp: no key %s in %s" % (", ".join(missing), sys.argv[1]))
print(json.dumps({key: design[key] for key in keys}, sort_keys=True))' "$file" "${section#json:}" \
                | sha256sum | cut -d' ' -f1 || exit 1
            continue
        fi
        if [ -n "$section" ] && ! grep -qx "# $section" "$file"; then
            echo "stamp: no section '$section' in $file" >&2
            exit 1
        fi
        awk -v want="$section" '
            /^# -------/    { rule = 1; next }
            rule && /^# / { current = substr($0, 3); rule = 0; next }
                            { rule = 0 }
            current == want { print }
        ' "$file" | sha256sum | cut -d' ' -f1
    done
    printf '%s\n' "${DTE_STAMP_SETTINGS:-}"
)
sum=$(printf '%s\n' "$sum" | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    echo "$sum" > "$stamp"
    echo "stamp: $(basename "$stamp" .sum) inputs changed"
fi
