#!/usr/bin/env bash
# Prints a key of the inputs of one whole sign-off run: the commit, every
# change to the working tree but the figures that --record writes, and the
# content of the built files given as arguments (folders count by the files
# directly inside them). make signoff keeps a level's finished run while its
# key is the same, so that a make signoff stopped part-way goes on from the
# first level without a finished run. It fails if it can't read its inputs.
set -euo pipefail
cd "$(dirname "$0")/.."
[ $# -gt 0 ] || { echo "run_key.sh: no built files given" >&2; exit 1; }
list=$(mktemp)
trap 'rm -f "$list"' EXIT
{
  git rev-parse HEAD
  git diff HEAD -- . ':(exclude)runs/signoff.csv'
  git ls-files -z --others --exclude-standard | sort -z | xargs -0 -r sha256sum
  for path in "$@"; do
    if [ -d "$path" ]; then
      find "$path" -maxdepth 1 -type f -print0 | sort -z | xargs -0 -r sha256sum
    elif [ -f "$path" ]; then
      sha256sum "$path"
    else
      echo "run_key.sh: missing $path" >&2
      exit 1
    fi
  done
} > "$list"
sha256sum < "$list" | cut -c1-16
