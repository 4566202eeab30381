#!/usr/bin/env bash
# runs the named make targets side by side, each pinned to cores of its own, and goes on after a failure, so
# that one report lists every result
# A word TARGET:FIRST,SECOND starts TARGET once FIRST and SECOND have passed, and TARGET is not run if one of
# them failed. A target takes 4 cores, or 8 if CI_WIDE names it, and no more than CI_CORES are handed out at
# once. A ready target that does not fit holds back every target after it, so the list is in order of priority.
set -u

logs=build/ci_logs
budget=${CI_CORES:-16}
wide=" ${CI_WIDE:-} "

command -v taskset > /dev/null || { echo "ci: taskset is missing, so the targets can't be pinned"; exit 1; }
rm -rf "$logs"
mkdir -p "$logs"

# the cores this run may use; a budget above their number shares the first ones
cores=()
IFS=, read -ra ranges < <(sed -n 's/^Cpus_allowed_list:[[:space:]]*//p' /proc/self/status)
for range in "${ranges[@]}"; do
    for ((core = ${range%-*}; core <= ${range#*-}; core++)); do
        cores+=("$core")
    done
done

# targets, what each waits for and its cores
declare -A after width state began pinned
targets=()
for word in "$@"; do
    target=${word%%:*}
    first=""
    [[ $word == *:* ]] && first=${word#*:}
    for name in ${first//,/ }; do
        [ -n "${state[$name]:-}" ] || { echo "ci: $target waits for $name, which is not listed before it"; exit 2; }
    done
    targets+=("$target")
    after[$target]=${first//,/ }
    width[$target]=4
    [[ $wide == *" $target "* ]] && width[$target]=8
    ((width[$target] > budget)) && width[$target]=$budget
    state[$target]=waiting
done

owner=()
for ((slot = 0; slot < budget; slot++)); do
    owner[slot]=""
done
free=$budget
declare -A job
passed=0
failed=0
failures=()
trap 'kill ${!job[*]} 2> /dev/null; exit 130' INT TERM

start() {
    local target=$1 slot core taken=0 list=""
    for ((slot = 0; slot < budget && taken < width[$target]; slot++)); do
        [ -z "${owner[slot]}" ] || continue
        owner[slot]=$target
        taken=$((taken + 1))
        core=${cores[slot % ${#cores[@]}]}
        [[ ,$list, == *,$core,* ]] || list+=${list:+,}$core
    done
    free=$((free - taken))
    taskset -c "$list" make --no-print-directory "$target" > "$logs/$target.log" 2>&1 &
    job[$!]=$target
    began[$target]=$SECONDS
    pinned[$target]=$list
    state[$target]=running
}

finish() {
    local target=$1 status=$2 slot seconds=$((SECONDS - began[$1]))
    for ((slot = 0; slot < budget; slot++)); do
        [ "${owner[slot]}" = "$target" ] && owner[slot]=""
    done
    free=$((free + width[$target]))
    echo "=== make $target, started at ${began[$target]} s on cores ${pinned[$target]}"
    if [ "$status" -eq 0 ]; then
        cat "$logs/$target.log"
        passed=$((passed + 1))
        state[$target]=passed
        echo "=== $target: passed in $seconds s"
    else
        echo "... last lines of $logs/$target.log"
        tail -n 40 "$logs/$target.log"
        failed=$((failed + 1))
        failures+=("$target")
        state[$target]=failed
        echo "=== $target: FAILED in $seconds s"
    fi
}

while :; do
    for target in "${targets[@]}"; do
        [ "${state[$target]}" = waiting ] || continue
        ready=yes
        for name in ${after[$target]}; do
            case ${state[$name]} in
                passed) ;;
                failed | skipped) ready=$name ;;
                *) [ "$ready" = yes ] && ready=no ;;
            esac
        done
        case $ready in
            yes) ((width[$target] <= free)) || break
                 start "$target" ;;
            no) ;;
            *) echo "=== $target: FAILED, not run because $ready failed"
               failed=$((failed + 1))
               failures+=("$target")
               state[$target]=skipped ;;
        esac
    done

    ((${#job[@]} > 0)) || break
    wait -n -p done_job "${!job[@]}"
    status=$?
    target=${job[$done_job]}
    unset "job[$done_job]"
    finish "$target" "$status"
done

for target in "${targets[@]}"; do
    if [ "${state[$target]}" = waiting ]; then
        echo "=== $target: FAILED, never started"
        failed=$((failed + 1))
        failures+=("$target")
    fi
done

echo "all targets ended after $SECONDS s"
if [ "$failed" -ne 0 ]; then
    echo "failed targets: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
