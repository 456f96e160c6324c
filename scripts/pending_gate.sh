#!/usr/bin/env bash
# Runs one of the project's own checks. A failure stops the build unless signoff/pending lists the check's
# key, and a listed check that passes stops it too, since its row must then be removed.
set -uo pipefail
key="$1"
shift
[ "${1:-}" = "--" ] && shift

listed=""
if [ -f signoff/pending ]; then
    listed=$(awk -v key="$key" '$1 == key { $1 = ""; print substr($0, 2) }' signoff/pending)
fi

"$@"
status=$?

if [ $status -eq 0 ] && [ -n "$listed" ]; then
    echo "$key passed but signoff/pending still lists it: remove the row"
    exit 1
fi
if [ $status -ne 0 ] && [ -n "$listed" ]; then
    echo "$key failed, listed in signoff/pending: $listed"
    exit 0
fi
exit $status
