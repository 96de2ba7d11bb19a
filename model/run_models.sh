#!/bin/sh
# Model-check the merge unit: every model must finish without an error
# within five minutes.
set -eu

model_dir=$(cd "$(dirname "$0")" && pwd)
out_dir=${MODEL_OUT:-$model_dir/../build/model}
threads=${MODEL_THREADS:-8}
mkdir -p "$out_dir"

if ! command -v rumur >/dev/null 2>&1; then
  apt-get install -y rumur
fi

status=0
for model in mdd_merge_msg mdd_merge_pipe; do
  rumur --threads "$threads" --deadlock-detection off \
    --output "$out_dir/$model.c" "$model_dir/$model.m"
  cc -O2 -mcx16 -pthread -o "$out_dir/$model" "$out_dir/$model.c"
  start=$(date +%s)
  if timeout 300 "$out_dir/$model" > "$out_dir/$model.log" 2>&1; then
    result=0
  else
    result=$?
  fi
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$out_dir/$model.log" | tail -n 1 | awk '{print $1}')
  if [ "$result" -eq 124 ]; then
    echo "$model: FAIL, over five minutes"
    status=1
  elif [ "$result" -ne 0 ] || ! grep -q 'No error found' "$out_dir/$model.log"; then
    echo "$model: FAIL, see $out_dir/$model.log"
    grep -E 'failed|error' "$out_dir/$model.log" | head -n 5
    status=1
  else
    echo "$model: pass, ${states:-?} states in ${seconds} s"
  fi
done
exit $status
