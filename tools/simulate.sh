#!/usr/bin/env bash
# Event-driven simulation for the project's own test scripts: compiles and runs in one step.
# Arguments are the simulator's (file lists, --top, --seed, plusargs); exit status 1 on $error.
set -euo pipefail
exec "${SIM_EXE:-poppy}" sim "$@"
