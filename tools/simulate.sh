#!/usr/bin/env bash
# four-state simulation of a bench: simulate.sh --top TOP --seed N FILES... +PLUSARGS
exec poppy sim --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" "$@"
