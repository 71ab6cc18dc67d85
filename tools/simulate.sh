#!/bin/sh
# Simulation of a harness with the four-state simulator.
# Arguments: FILELIST TOP THREADS KIND [PLUSARGS...]; KIND is rtl, or netlist for a
# gate-level netlist, whose kit models carry timing blocks that the run leaves out.
set -u
filelist=$1
top=$2
threads=$3
kind=$4
shift 4
options="--timescale 1ns/1ps"
if [ "$kind" = netlist ]; then
  options="$options -nospecify"
fi
# shellcheck disable=SC2086
exec poppy sim -f "$filelist" --top "$top" --threads "$threads" --seed 1 $options "$@"
