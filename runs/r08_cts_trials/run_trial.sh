#!/bin/bash
# usage: run_trial.sh NAME ["cts args"] [pre_extra] [post_extra]
cd /work/main
D=/work/main/build/cts_explore
T=$1
export TRIAL=$T
[ -n "$2" ] && export CTS_ARGS="$2"
export PRE_EXTRA="$3" POST_EXTRA="$4"
s=$(date +%s)
openroad -threads ${THREADS:-2} -exit -no_splash $D/trial.tcl > $D/logs/$T.build.log 2>&1
echo "build rc $? $(( $(date +%s)-s )) s" >> $D/logs/$T.build.log
for c in slow fast; do
  OBA_ODB=$D/trials/$T.odb OBA_CORNER=$c openroad -threads 1 -exit -no_splash scripts/clock_report.tcl > $D/logs/$T.$c.log 2>&1 &
done
wait
echo "== $T ($(( $(date +%s)-s )) s) $(grep 'TRIAL clock cells' $D/logs/$T.build.log)"
grep -hE "^(func|shift)" $D/logs/$T.slow.log $D/logs/$T.fast.log
