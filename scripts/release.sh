#!/bin/bash
# The sign-off part of make signoff, once the base's stream and picture exist.
#
# A sign-off run holds the machine at 19 to 29 GB for most of its 48 minutes. Two side by side filled its 49.5 GB
# (no swap) and the kernel killed one (run 25), so the sign-off runs go one at a time, A, B, C, each starting
# as soon as the one before has ended and its own database is written. Beside them, one make at a time (two jobs at
# most, about 5 GB each): B's round and stream, C's round and stream from B's database, then the own checks and
# views of A, B and C. No route runs beside any of it.
set -u
cd "$(dirname "$0")/.."

flow=build/flow
eco=build/eco
eco_c=build/eco_c
rel=build/release
jobs=7
make=${MAKE:-make}
mkdir -p $eco $eco_c $rel
rm -f $flow/signoff.status $eco/signoff.status $eco_c/signoff.status $rel/*.status $rel/*.pid \
    $rel/memory.log $rel/memory.log.stop

python3 scripts/memory_log.py $rel/memory.log a=$rel/a.pid b=$rel/b.pid c=$rel/c.pid &
sampler=$!

# one sign-off run in the background, with its peak memory and wall time from GNU time
signoff_run() {
    local name=$1 config=$2 folder=$3
    mkdir -p $folder
    {
        /usr/bin/time -v -o $folder/signoff.time signoff run $config --release -j $jobs > $folder/signoff.out 2>&1
        echo $? > $folder/signoff.status
    } &
    echo $! > $rel/$name.pid
}

wait_for() {
    until [ -f "$1" ]; do
        sleep 30
    done
}

# the builds and checks beside the sign-off runs, in the order they can start
side_lane() {
    local b=1 c=1
    if $make eco-rounds eco-gds; then b=0; $make c-rounds c-gds && c=0; fi
    echo $b > $rel/round_b.status
    echo $c > $rel/round_c.status
    $make -k -j 2 own-checks check-views-base; echo $? > $rel/checks_a.status
    if [ $b -eq 0 ]; then $make -k -j 2 eco-checks check-views-eco; echo $? > $rel/checks_b.status
    else echo 1 > $rel/checks_b.status; fi
    if [ $c -eq 0 ]; then $make -k -j 2 c-checks check-views-c; echo $? > $rel/checks_c.status
    else echo 1 > $rel/checks_c.status; fi
}

signoff_run a signoff/fde.toml $flow
side_lane > $rel/side_lane.out 2>&1 &
side=$!

wait_for $flow/signoff.status
tail -n 30 $flow/signoff.out
wait_for $rel/round_b.status
if [ "$(cat $rel/round_b.status)" = 0 ]; then signoff_run b signoff/fde_eco.toml $eco; else echo 1 > $eco/signoff.status; fi
wait_for $eco/signoff.status
[ -f $eco/signoff.out ] && tail -n 30 $eco/signoff.out
wait_for $rel/round_c.status
if [ "$(cat $rel/round_c.status)" = 0 ]; then signoff_run c signoff/fde_c.toml $eco_c; else echo 1 > $eco_c/signoff.status; fi
wait_for $eco_c/signoff.status
[ -f $eco_c/signoff.out ] && tail -n 30 $eco_c/signoff.out
wait $side
cat $rel/side_lane.out

touch $rel/memory.log.stop
wait $sampler
python3 scripts/memory_log.py --summary $rel/memory.log | tee $rel/memory.txt
for folder in $flow $eco $eco_c; do
    [ -f $folder/signoff.time ] && grep -E "Elapsed|Maximum resident" $folder/signoff.time | sed "s|^|$folder: |"
done

verdict="$(cat $flow/signoff.status) $(cat $eco/signoff.status) $(cat $eco_c/signoff.status)"
verdict="$verdict $(cat $rel/checks_a.status) $(cat $rel/checks_b.status) $(cat $rel/checks_c.status)"
echo "release: sign-off A B C, own checks and views A B C: $verdict"
[ "$verdict" = "0 0 0 0 0 0" ]
