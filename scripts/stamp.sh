#!/usr/bin/env bash
set -euo pipefail

stamp=$1
shift
sum=$(
    while (($#)); do
        if [[ $1 == --text ]]; then
            printf 'text %s\n' "$2"
            shift 2
        else
            sha256sum -- "$1"
            shift
        fi
    done | sha256sum | cut -d' ' -f1
)

# Rewrite the stamp only on a change, so that its date moves with the content.
mkdir -p "$(dirname "$stamp")"
if [[ ! -f $stamp || $(<"$stamp") != "$sum" ]]; then
    printf '%s\n' "$sum" >"$stamp"
fi
