#!/bin/bash
# Layouts of the first outline and of the derivative are built in two streams on cores of their own, with the
# thread counts that made the released layouts. Each configuration's sign-off starts once its layout is there, in
# one of two lanes on all cores. A sign-off takes about 95 minutes, most of it in one DRC deck on one thread, and
# holds up to 16 GB while its DRC decks run, so two side by side fit in memory and six in a row would not fit in
# a working day.
set -u
first_cpus=${FIRST_CPUS:-0-7}
compact_cpus=${COMPACT_CPUS:-8-14}
all_cpus=0-$(( $(nproc) - 1 ))
logs=build/logs
mkdir -p $logs
rm -f $logs/*.status

count() {
    echo $(( ${1#*-} - ${1%-*} + 1 ))
}
first=(make --no-print-directory -k THREADS=$(count $first_cpus) PIN="taskset -c $first_cpus" PROOF_CPUS=${first_cpus%-*})
compact=(make --no-print-directory -k THREADS=$(count $compact_cpus) PIN="taskset -c $compact_cpus" PROOF_CPUS=${compact_cpus%-*})
first_judge=(make --no-print-directory -k THREADS=$(count $first_cpus) PIN="taskset -c $all_cpus" SIGNOFF_PIN=)
compact_judge=(make --no-print-directory -k THREADS=$(count $compact_cpus) PIN="taskset -c $all_cpus" SIGNOFF_PIN=)

# step NAME COMMAND...: the command's output in NAME.log and its exit status in NAME.status
step() {
    local name=$1
    shift
    echo "signoff: $name started $(date -u +%H:%M:%S)"
    "$@" > $logs/$name.log 2>&1
    echo $? > $logs/$name.status
    echo "signoff: $name exit $(cat $logs/$name.status) $(date -u +%H:%M:%S)"
}

# after NAME: waits for step NAME and succeeds if it passed
after() {
    while ! test -s $logs/$1.status; do
        sleep 30
    done
    test "$(cat $logs/$1.status)" = 0
}

# layouts, then the proofs and planted faults that need no sign-off
{
    step msel-layout "${first[@]}" build/msel/eco/6_final.gds
    step rate-layout "${first[@]}" rate-eco
    step linkflag-layout "${first[@]}" linkflag-layout
    step rate-linkflag-layout "${first[@]}" rate-linkflag-layout
    step first-proofs "${first[@]}" rate-equiv linkflag-equiv linkflag-equiv-leak linkflag-masked-equiv \
        linkflag-masked-equiv-fault linkflag-masked-equiv-id-fault
} &
{
    step compact-layout "${compact[@]}" compact-eco
    step compact-rate-layout "${compact[@]}" compact-rate-eco
    step compact-proofs "${compact[@]}" check-jumpers-fault compact-stepping-trial compact-equiv compact-equiv-fault \
        compact-rate-equiv compact-rate-equiv-fault compact-rate-base-equiv compact-rate-base-equiv-fault
} &

# sign-off lanes: views, the sign-off command and the own checks of each layout, the layout taken as built
{
    after msel-layout && step msel-signoff "${first_judge[@]}" -o build/msel/eco/6_final.gds signoff-msel check-base-layout
    after rate-layout && step rate-signoff "${first_judge[@]}" -o rate-eco rate-signoff
    after linkflag-layout && step linkflag-signoff "${first_judge[@]}" -o linkflag-layout linkflag-signoff
} &
{
    after compact-layout && step compact-signoff "${compact_judge[@]}" -o compact-eco compact-signoff
    after compact-rate-layout && step compact-rate-signoff "${compact_judge[@]}" -o compact-rate-eco compact-rate-signoff
    after rate-linkflag-layout && step rate-linkflag-signoff "${first_judge[@]}" -o rate-linkflag-layout rate-linkflag-signoff
} &
wait

status=0
for name in msel-layout rate-layout linkflag-layout rate-linkflag-layout first-proofs compact-layout compact-rate-layout \
    compact-proofs msel-signoff rate-signoff linkflag-signoff rate-linkflag-signoff compact-signoff compact-rate-signoff; do
    result=$(cat $logs/$name.status 2>/dev/null || echo "not run")
    echo "signoff: $name $result"
    test "$result" = 0 || status=1
done
grep -h '^SIGNOFF\|PROVED\|found\|FAIL\|base layout\|clock fault' $logs/*-signoff.log $logs/*-proofs.log
exit $status
