#!/bin/sh
# usage: dsp_compare.sh BUILD [plusargs for the simulation model]
build=$1
shift

"$build/dsp_model/dsp_check" "$@" | grep '^[0-9]' > "$build/dsp_model.out"
"$build/dsp_primitive/dsp_check" | grep '^[0-9]' > "$build/dsp_primitive.out"

total=$(wc -l < "$build/dsp_primitive.out")
differ=$(diff "$build/dsp_model.out" "$build/dsp_primitive.out" | grep -c '^<')
if [ "$total" -ne 4000 ]; then
  echo "FAIL $total cycles compared, 4000 expected"
  differ=$((differ + 1))
fi
diff "$build/dsp_model.out" "$build/dsp_primitive.out" | grep '^[<>]' | head -n 4 | sed 's/^/FAIL /'

echo "dsp: $((total - differ)) passed, $differ failed"
[ "$differ" -eq 0 ]
