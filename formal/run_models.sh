#!/bin/sh
# Model-check the table swap: each design configuration must pass, and each
# planted fault must be caught. Usage: run_models.sh BUILD_DIR
set -u

out=${1:?build directory}
here=$(cd "$(dirname "$0")" && pwd)
limit=300
failed=0

for tool in rumur gcc timeout; do
    command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
mkdir -p "$out"

# name model expect sed-expression
runs='
bridge          bridge.m     pass  s/HOLDOFF: true/HOLDOFF: true/
msg_a           swap_msg.m   pass  s/PAIRED: false/PAIRED: false/
msg_b           swap_msg.m   pass  s/PAIRED: false/PAIRED: true/
pipe_a          swap_pipe.m  pass  s/PAIRED: false/PAIRED: false/
pipe_b          swap_pipe.m  pass  s/PAIRED: false/PAIRED: true/
no_holdoff      bridge.m     fail  s/HOLDOFF: true/HOLDOFF: false/
short_holdoff   bridge.m     fail  s/  holdoff \& !req_sync \& !req_seen \& far = far_idle \& !ack/  holdoff \& !req_sync \& !req_seen/
tag_reset       swap_msg.m   fail  s/^    undefine next;$/    undefine next; for s: stream_t do tag[s] := 0; endfor;/
release_on_any  swap_msg.m   fail  s/if chan\[d\].tag\[s\] = live\[s\] then busy\[s\] := false; endif;/busy[s] := false;/
pair_not_joined swap_msg.m   fail  s/PAIRED: false/PAIRED: true/;s/if reads(r, s) \& in_set(m, r) then set\[s\] := true; endif;/set[s] := set[s];/
pair_gate       swap_msg.m   fail  s/PAIRED: false/PAIRED: true/;s/if reads(r, s) \& busy\[r\] then return false; endif;/if r = s \& busy[r] then return false; endif;/
bank_at_i_word  swap_pipe.m  fail  s/BANK_AT_I_WORD: false/BANK_AT_I_WORD: true/
swap_in_job     swap_pipe.m  fail  s/          if exp_stream = r then ok := false; endif;/          ok := ok;/
pipe_pair_gate  swap_pipe.m  fail  s/PAIRED: false/PAIRED: true/;s/      if !pair_pending(s) then/      if !pending[s] then/
'

printf '%-16s %-12s %-6s %-6s %10s %8s  %s\n' run model expect result states seconds detail
echo "$runs" | while read -r name model expect edit; do
    [ -n "$name" ] || continue
    src="$here/$model"
    sed "$edit" "$src" > "$out/$name.m"
    if [ "$expect" = fail ] && cmp -s "$src" "$out/$name.m"; then
        echo "$name: planted fault did not apply"
        echo 1 > "$out/failed"
        continue
    fi
    if ! rumur --threads 2 --colour off --deadlock-detection stuck --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur" 2>&1 ||
       ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc" 2>&1; then
        echo "$name: does not build"
        echo 1 > "$out/failed"
        continue
    fi
    start=$(date +%s)
    timeout $limit "$out/$name" > "$out/$name.log" 2>&1 < /dev/null
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)
    detail=$(grep -m1 -E 'Assertion failed|" failed|deadlock|undefined value' "$out/$name.log" | sed 's/^[[:space:]]*//; s/[^ ]*\.m:[0-9.-]*: //')
    if [ $code -eq 124 ]; then
        result=timeout
    elif grep -q 'No error found' "$out/$name.log"; then
        result=pass
    elif grep -q 'error(s) found' "$out/$name.log"; then
        result=fail
    else
        result=crash
    fi
    printf '%-16s %-12s %-6s %-6s %10s %8s  %s\n' "$name" "$model" "$expect" "$result" "${states:--}" "$seconds" "$detail"
    [ "$result" = "$expect" ] || echo 1 > "$out/failed"
done

if [ -f "$out/failed" ]; then
    rm -f "$out/failed"
    echo "model check FAILED"
    exit 1
fi
echo "model check passed"
