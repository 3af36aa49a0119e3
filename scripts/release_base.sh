#!/bin/bash
# Accepts a file as release 1.0's own only when its SHA-256 is the one
# recorded for it, and then copies it to DEST (when given).
#
#   scripts/release_base.sh DIGESTS NAME SOURCE [DEST]
#
# DIGESTS holds "sha256  name" lines (eco/release-1.0.sha256), NAME is one of
# their names (final.odb, final.def, final.gds). Any other digest, a missing
# file or a name that is not recorded stops with exit status 1, and DEST is
# then removed, so that nothing can start from a stale copy.
set -euo pipefail

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: $0 DIGESTS NAME SOURCE [DEST]" >&2
  exit 2
fi
digests=$1
name=$2
source=$3
dest=${4:-}

fail() {
  echo "release base FAIL: $*"
  if [ -n "$dest" ]; then rm -f "$dest"; fi
  exit 1
}

[ -s "$digests" ] || fail "$digests is missing"
recorded=$(awk -v name="$name" '$1 !~ /^#/ && NF == 2 && $2 == name { print $1 }' "$digests")
[ -n "$recorded" ] || fail "$digests records no $name"
[ "$(printf '%s\n' "$recorded" | wc -l)" -eq 1 ] || fail "$digests records $name more than once"
[[ $recorded =~ ^[0-9a-f]{64}$ ]] || fail "$digests: '$recorded' is no SHA-256"
[ -s "$source" ] || fail "$source is missing"

actual=$(sha256sum "$source" | cut -d' ' -f1)
if [ "$actual" != "$recorded" ]; then
  fail "$source has SHA-256 $actual, release 1.0's $name has $recorded"
fi

if [ -n "$dest" ]; then
  mkdir -p "$(dirname "$dest")"
  if ! cmp -s "$source" "$dest"; then
    cp "$source" "$dest.tmp"
    mv "$dest.tmp" "$dest"
  fi
fi
echo "release base PASS: $source is release 1.0's $name ($recorded)"
