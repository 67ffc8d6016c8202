#!/usr/bin/env bash
# One bench run in the four-state simulator from a chosen start state; prints one result line.
#   power_up.sh FOLDER START RUN SEED PERIOD_NS FILE...
# START is random (every flop and memory word of the chip drawn from SEED), unknown (all X), or
# memories (the memories' words drawn from SEED, the rest X).
set -u
# PERIOD_NS is the core clock's period, taken from the design JSON.
folder=$1 start=$2 run=$3 seed=$4 period=$5
shift 5

case $start in
  random)   state=(--two-state=random:$seed --two-state-module stanwood) ;;
  unknown)  state=() ;;
  memories) state=(--two-state=random:$seed --two-state-module RM_IHPSG13_1P_64x64_c2_bm_bist
                   --two-state-module RM_IHPSG13_1P_1024x32_c2_bm_bist) ;;
  *) echo "$run, $start start, seed $seed: FAIL (unknown start)"; exit 1 ;;
esac

log=$folder/$start.$run.$seed.log
poppy sim +define+FUNCTIONAL -nospecify --timescale 1ns/1ps --top stanwood_tb --seed "$seed" "${state[@]}" \
  "$@" +test="$run" +period_ns="$period" > "$log" 2>&1
status=$?

if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
  echo "$run, $start start, seed $seed: pass"
  exit 0
fi
first=$(grep -m 1 -E "^ERROR|Error|BENCH FAIL" "$log" || tail -n 1 "$log")
echo "$run, $start start, seed $seed: FAIL (exit $status) $first"
exit 1
