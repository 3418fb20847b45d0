#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# simulate.sh  Simulator call of the own checks
# ----------------------------------------------------------------------------
# Usage: simulate.sh rtl|gate FILELIST TOP [+PLUSARG ...]
#
# Four-state, from X. Gate-level runs read the kit's cell models without
# their specify blocks, so cells switch with zero delay.
set -u

kind=$1
filelist=$2
top=$3
shift 3

options=(sim -f "$filelist" --top "$top" --seed 1 --threads "${SIM_THREADS:-4}")
case "$kind" in
    rtl)  ;;
    gate) options+=(-nospecify) ;;
    *)    echo "simulate.sh: unknown kind $kind" >&2; exit 2 ;;
esac

exec "${SIM_EXE:-poppy}" "${options[@]}" "$@"
