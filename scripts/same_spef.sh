#!/usr/bin/env bash
# Two SPEF files are the same extraction: equal but for the *DATE line
set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: same_spef.sh SPEF SPEF" >&2
  exit 2
fi
for file in "$1" "$2"; do
  if [ ! -s "$file" ]; then
    echo "same_spef.sh: $file is missing or empty" >&2
    exit 1
  fi
done
if ! cmp -s <(grep -v '^\*DATE ' "$1") <(grep -v '^\*DATE ' "$2"); then
  echo "same_spef.sh: $1 and $2 differ:" >&2
  diff <(grep -v '^\*DATE ' "$1") <(grep -v '^\*DATE ' "$2") | head -5 >&2
  exit 1
fi
echo "same extraction: $1 and $2 ($(grep -c '^\*D_NET' "$1") nets)"
