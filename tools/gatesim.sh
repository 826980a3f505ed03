#!/bin/sh
# Gate-level run in the simulator: gatesim.sh FILELIST TOP
# Cells run without their specify blocks, so that each netlist starts from X
# and shifts on zero-delay clock edges.
set -e
test $# -eq 2 || { echo "usage: gatesim.sh FILELIST TOP" >&2; exit 2; }
exec ${SIM:-poppy} sim -f "$1" --top "$2" -nospecify --timescale 1ns/1ps \
  --threads 1 --build-threads ${SIM_THREADS:-4}
