#!/bin/sh
# ============================================================================
# run_models.sh : build and check the Murphi models
# ============================================================================

set -e
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/spec/model
mkdir -p "$out"

# Two threads and five minutes per model, as the machine is shared.
status=0
for name in bank_pipeline merge_release; do
    rumur --threads 2 --deadlock-detection stuck \
        "$root/model/$name.m" -o "$out/$name.c"
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

    if timeout 300 "$out/$name" > "$out/$name.log" 2>&1; then
        result=pass
    else
        result=FAIL
        status=1
    fi

    summary=$(grep -E "states, .* rules fired" "$out/$name.log" | tr -s ' \t' ' ')
    echo "$name: $result,$summary"
done
exit $status
