#!/bin/sh
# CI parts side by side

# Each argument is a make target. They run at once, each with its own log in
# build/ci, and the script waits for all of them, prints each one's time and
# verdict, and fails if any failed.
set -u
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result
start=$(date +%s)

for part in "$@"; do
  (
    begin=$(date +%s)
    if make --no-print-directory "$part" > "$logs/$part.log" 2>&1; then verdict=pass; else verdict=FAIL; fi
    echo "$verdict $(( $(date +%s) - begin ))" > "$logs/$part.result"
  ) &
  echo "ci: started $part, log in $logs/$part.log"
done
wait

failed=0
for part in "$@"; do
  read -r verdict seconds < "$logs/$part.result" || { verdict=FAIL; seconds=0; }
  printf 'ci: %-10s %-4s %5d s\n' "$part" "$verdict" "$seconds"
  if [ "$verdict" != pass ]; then
    failed=$((failed + 1))
    tail -30 "$logs/$part.log"
  fi
done
echo "ci: $# parts, $failed failed, $(( $(date +%s) - start )) s in all"
[ "$failed" -eq 0 ]
