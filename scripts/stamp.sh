#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stamp.sh: content-hash stamps for flow stages
# ----------------------------------------------------------------------------
# stamp.sh check STAMP OUTPUT... -- INPUT...
#   exit 0 when every output exists and the inputs hash to the stamp
# stamp.sh start STAMP -- INPUT...
#   record the hash of the inputs as a stage starts, into STAMP.started, and
#   remove the old stamp, so that a stage that fails leaves none
# stamp.sh write STAMP
#   keep the hash recorded at the start once the stage has run, so that an
#   input edited while the stage ran is seen as changed by the next check
# STAMP_SETTINGS (if set) is hashed with the inputs, so a change of an
# option re-runs the stage as a change of a file does.
set -euo pipefail

mode=$1
stamp=$2
shift 2

outputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  outputs+=("$1")
  shift
done
[[ ${1:-} == "--" ]] && shift

digest() {
  {
    printf 'settings %s\n' "${STAMP_SETTINGS:-}"
    for input in "$@"; do
      if [[ -f $input ]]; then
        printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
      else
        printf '%s missing\n' "$input"
      fi
    done
  } | sha256sum | cut -d' ' -f1
}

case $mode in
  check)
    [[ -f $stamp ]] || exit 1
    for output in "${outputs[@]}"; do
      [[ -f $output ]] || exit 1
    done
    [[ $(cat "$stamp") == "$(digest "$@")" ]]
    ;;
  start)
    mkdir -p "$(dirname "$stamp")"
    rm -f "$stamp"
    digest "$@" > "$stamp.started"
    ;;
  write)
    if [[ ! -f $stamp.started ]]; then
      echo "stamp.sh: no start record $stamp.started" >&2
      exit 2
    fi
    mv "$stamp.started" "$stamp"
    ;;
  *)
    echo "stamp.sh: unknown mode $mode" >&2
    exit 2
    ;;
esac
