#!/bin/bash
# usage: run_post.sh IN NAME hook  (env for the hook)
cd /work/main; D=/work/main/build/cts_explore
IN_ODB=$D/trials/$1.odb OUT_ODB=$D/trials/$2.odb POST_EXTRA=$3 openroad -threads 1 -exit -no_splash $D/post_only.tcl > $D/logs/$2.build.log 2>&1
for c in slow fast; do
  OBA_ODB=$D/trials/$2.odb OBA_CORNER=$c openroad -threads 1 -exit -no_splash scripts/clock_report.tcl > $D/logs/$2.$c.log 2>&1 &
done
wait
echo "== $2"; grep -hE "^(func|shift)" $D/logs/$2.slow.log $D/logs/$2.fast.log
