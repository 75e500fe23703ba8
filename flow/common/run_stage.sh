#!/usr/bin/env bash
# Flow stage with a content stamp
#
# Usage: run_stage.sh STAMP PREVIOUS_STAMP INPUT... -- COMMAND...
# The stage runs again only when the previous stage's stamp, an input file's
# content or the command changes. File dates count for nothing, because the
# checkout is laid anew in every session while build/ may survive.
set -euo pipefail

stamp=$1
previous=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
[ "${1:-}" = "--" ] || { echo "run_stage: no command after --" >&2; exit 2; }
shift

# Hash the stage's inputs
# Paths are hashed relative to the checkout, so that a stage built in another
# checkout of the same commit is kept.
root=$(cd "$(dirname "$0")/../.." && pwd)
key=$(
  {
    if [ "$previous" != "-" ]; then
      [ -f "$previous" ] || { echo "run_stage: $previous is missing, run the stage before" >&2; exit 2; }
      cat "$previous"
    fi
    for input in "${inputs[@]}"; do
      [ -f "$input" ] || { echo "run_stage: input $input is missing" >&2; exit 2; }
      echo "${input#"$root"/}"
      sha256sum < "$input"
    done
    printf '%s\n' "$@" | sed "s|$root|.|g"
  } | sha256sum | cut -d' ' -f1
)

# Skip a stage whose inputs are unchanged
name=$(basename "$stamp" .stamp)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "stage $name: inputs unchanged, kept"
  exit 0
fi

# Leave the stamp alone under make -n
# Make runs a line that holds $(MAKE) even when asked only to print, so a dry
# run would otherwise stamp a stage that it never built.
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [ -n "$flags" ] && [ "${flags#-}" = "$flags" ] && [ "${flags#*n}" != "$flags" ]; then
  echo "stage $name: would run (make -n)"
  "$@"
  exit 0
fi

# Run it and stamp it
echo "stage $name: running"
rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$key" > "$stamp"
echo "stage $name: done"
