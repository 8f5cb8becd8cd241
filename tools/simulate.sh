#!/usr/bin/env bash
# Event-driven simulation for the project's own test scripts: compiles and runs in one step.
# Arguments are file lists, --top, --seed, plusargs and the generic options of the README; exit
# status 1 on $error.
set -euo pipefail

arguments=()
while [ $# -gt 0 ]; do
  case "$1" in
    --random-start)
      if [ $# -lt 3 ]; then
        echo "simulate.sh: --random-start needs a seed and a module" >&2
        exit 2
      fi
      arguments+=("--two-state=random:$2" --two-state-module "$3")
      shift 3
      ;;
    --no-specify)
      arguments+=(-nospecify)
      shift
      ;;
    *)
      arguments+=("$1")
      shift
      ;;
  esac
done

threads=${SIM_THREADS:-2}
exec "${SIM_EXE:-poppy}" sim --threads "$threads" --build-threads "$threads" "${arguments[@]}"
