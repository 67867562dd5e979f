#!/bin/sh
# ============================================================================
# run_model.sh : generate, compile and check one model configuration
# ============================================================================
# usage: run_model.sh BUILD_DIR NAME MODEL [CONSTANT=VALUE ...]
set -u

build=$1
name=$2
model=$3
shift 3

threads=${THREADS:-2}
limit=${TIME_LIMIT:-300}
rumur=${RUMUR:-rumur}
cc=${CC:-cc}

mkdir -p "$build"
source_file="$build/$name.m"
cp "$model" "$source_file"

# Rewrite each constant given on the command line
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant *:" "$source_file"; then
    echo "$name: no constant $constant in $model" >&2
    exit 2
  fi
  sed -i "s/^\(  $constant *:\) [^;]*;/\1 $value;/" "$source_file"
done

deadlock=stuttering
case $model in
  *dispatch_pipeline.m) deadlock=off ;;
esac

"$rumur" --threads "$threads" --deadlock-detection "$deadlock" --max-errors 3 \
  --output "$build/$name.c" "$source_file" || exit 2
"$cc" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 2

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(grep -a 'states,' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
if [ $status -eq 124 ]; then
  echo "$name: FAIL, time limit of $limit s reached"
  exit 1
fi
if [ $status -ne 0 ]; then
  message=$(grep -a -A 2 'error trace for' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
  [ -n "$message" ] || message=$(grep -a 'violated\|not hit\|failed' "$build/$name.log" | head -n 3 | tr '\n' ' ' | sed 's/[[:space:]]\+/ /g')
  echo "$name: FAIL, $message ($states, $seconds s)"
  exit 1
fi
echo "$name: pass ($states, $seconds s)"
