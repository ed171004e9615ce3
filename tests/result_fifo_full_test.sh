#!/bin/bash
# Fill the result FIFO across jobs with the network side stalled, in Icarus
# Usage, from the repository root: tests/result_fifo_full_test.sh [OUT]
# The test runs on the RTL, then on a copy that takes a write into a full FIFO, which it must reject.
set -uo pipefail
out=${1:-build/result_fifo_full}
mkdir -p "$out"
sources="rtl/common/scu_sync.sv rtl/top/scu_async_fifo.sv"

run() {
    local name=$1 result=$2
    echo "result-fifo: running $name"
    iverilog -g2012 -s result_fifo_full_tb -o "$out/$name.vvp" $sources "$result" tests/result_fifo_full_tb.sv \
        > "$out/$name.build.log" 2>&1 || { cat "$out/$name.build.log"; return 2; }
    vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
    grep "^result fifo:" "$out/$name.log"
    grep -q "^result fifo: PASS$" "$out/$name.log"
}

failed=0
run rtl rtl/top/scu_link_result.sv || { echo "result-fifo: FAIL on the RTL"; failed=1; }

# A write into a full FIFO must be caught
sed 's/used < DEPTH;/used <= DEPTH;/' rtl/top/scu_link_result.sv > "$out/scu_link_result_bad.sv"
if cmp -s rtl/top/scu_link_result.sv "$out/scu_link_result_bad.sv"; then
    echo "result-fifo: FAIL, the bad copy could not be made"
    failed=1
else
    run bad "$out/scu_link_result_bad.sv"
    status=$?
    if [ $status -eq 1 ]; then
        echo "result-fifo: the test rejects a FIFO that overwrites, as it must"
    else
        echo "result-fifo: FAIL, the bad copy was not rejected"
        failed=1
    fi
fi

[ $failed -eq 0 ] || exit 1
echo "result-fifo: PASS"
