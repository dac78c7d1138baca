#!/usr/bin/env bash
set -euo pipefail
top=$1
file_list=$2
shift 2

threads=${SIM_THREADS:-2}
exec poppy sim -f "$file_list" --top "$top" -nospecify --threads "$threads" --build-threads "$threads" "$@"
