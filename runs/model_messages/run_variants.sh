#!/bin/sh
# ============================================================================
# run_variants.sh  Planted faults and other sizes of the message model
# ============================================================================
# usage: run_variants.sh NAME [CONSTANT=VALUE ...]   (output in build/murphi/variants)
# THREADS, LIMIT (s) and RUMUR_FLAGS are taken from the environment.
set -e
here=$(cd "$(dirname "$0")" && pwd)
model=$here/../../murphi/flow_messages.m
out=$here/../../build/murphi/variants
mkdir -p $out
name=$1
shift

: > $out/$name.sed
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant *: [^;]*;" $model; then
    echo "no constant $constant in the model"
    exit 2
  fi
  printf 's/^\\(  %s *: \\)[^;]*;/\\1%s;/\n' "$constant" "$value" >> $out/$name.sed
done
sed -f $out/$name.sed $model > $out/$name.m

rumur --threads ${THREADS:-1} $RUMUR_FLAGS --output $out/$name.c $out/$name.m
cc -std=gnu11 -O2 -mcx16 -o $out/$name.bin $out/$name.c -lpthread

set +e
/usr/bin/time -f "%e s, %M kB" timeout ${LIMIT:-300} $out/$name.bin > $out/$name.log 2>&1
status=$?
grep -A2 "error trace for the error" $out/$name.log | tail -n 1
grep "^Rule" $out/$name.log | sed 's/^Rule /  /; s/ fired\.$//' | head -n 40
grep -E "not hit|states, .* rules fired|error\(s\) found|No error found" $out/$name.log
grep "states explored" $out/$name.log | tail -n 1 | cut -c 1-60
tail -n 1 $out/$name.log
echo "exit status $status"
