#!/bin/sh
# usage: run_model.sh BUILD_DIR NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the name of the property that the run must violate

set -eu

build=$1
name=$2
model=$3
expect=$4
shift 4

if ! command -v rumur > /dev/null 2>&1; then
  echo "model $name: FAIL, rumur is not installed (Debian package rumur)"
  exit 1
fi

mkdir -p "$build"
cp "$model" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$build/$name.m"; then
    echo "model $name: FAIL, $model has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
done

# the default value type is too narrow for the row equality choices, and loops
# unpacked states take more memory and less time
rumur --quiet --threads 2 --deadlock-detection off --value-type int32_t --pack-state off \
  --output "$build/$name.c" "$build/$name.m"
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
set +e
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "model $name: FAIL, no verdict within 300 s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "model $name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "model $name: FAIL, see $build/$name.log"
  grep -m 1 -E "failed|error" "$build/$name.log" || true
  exit 1
fi

if [ "$status" -ne 0 ] && grep -q "failed: .*$expect" "$build/$name.log"; then
  echo "model $name: pass, \"$expect\" is violated as it must be, after $states states, $seconds s"
  exit 0
fi
echo "model $name: FAIL, \"$expect\" was not violated, see $build/$name.log"
exit 1
