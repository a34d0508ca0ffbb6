#!/bin/sh
# Build and run each Murphi model; the variants without a fix must fail.
set -e
out=build/murphi
mkdir -p $out

check() {
  name=$1
  src=$2
  expect=$3
  rumur --threads 4 $src --output $out/$name.c
  gcc -O2 -mcx16 -o $out/$name $out/$name.c -lpthread
  if timeout 300 $out/$name > $out/$name.log 2>&1; then
    result=pass
  else
    result=fail
  fi
  grep -E "No error found|error trace|states, " $out/$name.log | sed "s/^/$name: /"
  if [ $result != $expect ]; then
    echo "$name: expected $expect, got $result"
    exit 1
  fi
}

check reassembly murphi/reassembly.m pass
sed 's/FIX_STREAM_EXCLUDE: true;/FIX_STREAM_EXCLUDE: false;/' murphi/reassembly.m > $out/reassembly_stream.m
check reassembly_stream $out/reassembly_stream.m fail

check context_swap murphi/context_swap.m pass
sed 's/BYPASS: true;/BYPASS: false;/' murphi/context_swap.m > $out/context_swap_nobypass.m
check context_swap_nobypass $out/context_swap_nobypass.m fail
echo "models: all as expected"
