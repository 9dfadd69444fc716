#!/bin/sh
# Runs one flow stage unless its inputs and settings hash as at its last run
#   flow/stage.sh OUTPUT "INPUT FILES" "SETTING NAMES" COMMAND...

# The hash covers file contents (the previous stage's hash among them) and
# setting values, never file dates, so a fresh checkout leaves a current
# build alone.
set -eu

output=$1
inputs=$2
settings=$3
shift 3

stage=$(basename "$output" | sed 's/\.[^.]*$//')
directory=$(dirname "$output")
stamp=$directory/$stage.hash
log=$directory/logs/$stage.log
mkdir -p "$directory/logs" "$directory/reports"

for file in $inputs; do
    if [ ! -f "$file" ]; then
        echo "$stage: input $file is missing" >&2
        exit 1
    fi
done

hash=$(
    {
        for file in $inputs; do
            echo "file $file"
            cat "$file"
        done
        for name in $settings; do
            eval "echo \"setting $name=\${$name-}\""
        done
    } | sha256sum | cut -d' ' -f1
)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$stage: up to date"
    exit 0
fi

rm -f "$stamp"
echo "$stage: running, log in $log"
start=$(date +%s)
if ! "$@" >"$log" 2>&1; then
    tail -n 40 "$log"
    echo "$stage: failed, see $log" >&2
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "$stage: finished without writing $output" >&2
    exit 1
fi
end=$(date +%s)

echo "$hash" >"$stamp"
echo "$((end - start))" >"$directory/logs/$stage.seconds"
echo "$stage: done in $((end - start)) s"
