#!/bin/bash
# The sign-off part of make signoff, once the base's stream and picture exist. At most two sign-off runs overlap
# (each peaks at about 22 GB), and no route pass runs beside one.
set -u
cd "$(dirname "$0")/.."

flow=build/flow
eco=build/eco
eco_c=build/eco_c
jobs=7
make=${MAKE:-make}
mkdir -p $eco $eco_c build/release
rm -f $flow/signoff.status $eco/signoff.status $eco_c/signoff.status build/release/*.status build/release/*.pid \
    build/release/memory.log build/release/memory.log.stop

python3 scripts/memory_log.py build/release/memory.log a=build/release/a.pid b=build/release/b.pid \
    c=build/release/c.pid &
sampler=$!

# one sign-off run in the background, with its peak memory and wall time from GNU time
signoff_run() {
    local name=$1 config=$2 folder=$3
    mkdir -p $folder
    {
        /usr/bin/time -v -o $folder/signoff.time signoff run $config --release -j $jobs > $folder/signoff.out 2>&1
        echo $? > $folder/signoff.status
    } &
    echo $! > build/release/$name.pid
}

ended() {
    [ -f "$1/signoff.status" ]
}

signoff_run a signoff/fde.toml $flow

# revision B's round and stream, then its sign-off beside A's and C's round beside both
status_b=0
status_c=0
if $make eco-rounds eco-gds; then
    signoff_run b signoff/fde_eco.toml $eco
    if ! $make c-rounds c-gds; then
        status_c=1
    fi
else
    status_b=1
    status_c=1
    echo 1 > $eco/signoff.status
fi

# C's sign-off waits for A's or B's to end
if [ $status_c -eq 0 ]; then
    until ended $flow || ended $eco; do
        sleep 30
    done
    signoff_run c signoff/fde_c.toml $eco_c
else
    echo 1 > $eco_c/signoff.status
fi

# A's and B's own checks and views, beside C's sign-off once both of theirs have ended
until ended $flow && ended $eco; do
    sleep 30
done
tail -n 30 $flow/signoff.out
[ $status_b -eq 0 ] && tail -n 30 $eco/signoff.out
$make -k -j 3 own-checks eco-checks check-views-base check-views-eco
echo $? > build/release/checks_ab.status

until ended $eco_c; do
    sleep 30
done
[ $status_c -eq 0 ] && tail -n 30 $eco_c/signoff.out
$make -k -j 3 c-checks check-views-c
echo $? > build/release/checks_c.status

touch build/release/memory.log.stop
wait $sampler
python3 scripts/memory_log.py --summary build/release/memory.log | tee build/release/memory.txt
for folder in $flow $eco $eco_c; do
    [ -f $folder/signoff.time ] && grep -E "Elapsed|Maximum resident" $folder/signoff.time | sed "s|^|$folder: |"
done

verdict="$(cat $flow/signoff.status) $(cat $eco/signoff.status) $(cat $eco_c/signoff.status)"
verdict="$verdict $(cat build/release/checks_ab.status) $(cat build/release/checks_c.status)"
echo "release: sign-off A B C, own checks A and B, C: $verdict"
[ "$verdict" = "0 0 0 0 0" ]
