#!/usr/bin/env bash
# Metal-only ECO rehearsal: apply the patches to a copy of the project, run the ECO stage on the level's
# routed base and judge the result with the level's ECO sign-off configuration.
#
#   tests/eco/rehearse.sh score|top NAME PATCH...
#
# The copy is the commit ECO_COMMIT (HEAD by default) of this repository, in ECO_ROOT/NAME (ECO_ROOT defaults
# to /var/cache/sawyer/eco).  Its build/ links to the base results of this tree, which are only read, and
# holds the ECO variant, the new synthesis and the sign-off folder of its own.  At the top,
# ECO_PARTITION=OTHER takes the partition from the finished partition rehearsal OTHER (its views from
# tests/eco/propagate.sh, its GDS and its sign-off report) in place of the base partition; give OTHER's
# patch among the patches too.  ECO_SIGNOFF=no stops after the stage.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
level=$1
name=$2
shift 2
patches=()
for patch_file in "$@"; do
  patches+=("$(readlink -f "$patch_file")")
done
eco_root=${ECO_ROOT:-/var/cache/sawyer/eco}
work=$eco_root/$name
threads=${ECO_THREADS:-4}

case $level in
  score) design=sawyer_score ;;
  top) design=sawyer_ransac ;;
  *) echo "rehearse: level is score or top"; exit 2 ;;
esac

# copy and change
rm -rf "$work"
mkdir -p "$work"
git -C "$root" archive --format=tar "${ECO_COMMIT:-HEAD}" | tar -C "$work" -xf -
cd "$work"
for patch_file in "${patches[@]}"; do
  patch -p1 --forward < "$patch_file"
done

# base results, read through links
base_root=$(readlink -f "$root/build")
mkdir -p build/flow
for level_design in sawyer_score sawyer_ransac; do
  mkdir -p "build/flow/$level_design/orfs/results/asap7/$level_design"
  ln -s "$base_root/flow/$level_design/synth" "build/flow/$level_design/synth"
  ln -s "$base_root/flow/$level_design/orfs/results/asap7/$level_design/base" \
    "build/flow/$level_design/orfs/results/asap7/$level_design/base"
  mkdir -p "build/flow/$level_design/orfs/logs/asap7/$level_design"
  ln -s "$base_root/flow/$level_design/orfs/logs/asap7/$level_design/base" \
    "build/flow/$level_design/orfs/logs/asap7/$level_design/base"
done
partition_vars=()
partition_gds=
if [ -n "${ECO_PARTITION:-}" ]; then
  other=$eco_root/$ECO_PARTITION
  ln -s "$other/build/eco/$ECO_PARTITION/abstract" build/flow/abstract
  partition_gds=$other/build/flow/sawyer_score/orfs/results/asap7/sawyer_score/eco_$ECO_PARTITION/6_final.gds
  partition_vars=(-D views=build/flow/abstract -D "partition_gds=$partition_gds"
    -D "partition_report=$other/build/signoff/eco_$ECO_PARTITION/report.json")
  test -f "$partition_gds" -a -f "$other/build/signoff/eco_$ECO_PARTITION/report.json"
else
  ln -s "$base_root/flow/abstract" build/flow/abstract
fi

start=$(date +%s)
make --no-print-directory eco ECO="$name" ECO_LEVEL="$level" ECO_THREADS="$threads" \
  ${partition_gds:+ECO_PARTITION_GDS=$partition_gds} 2>&1 | tee "build/eco_$name.log"
echo "rehearse: stage took $(( $(date +%s) - start )) s"

if [ "${ECO_SIGNOFF:-yes}" != no ]; then
  start=$(date +%s)
  status=0
  signoff run "signoff/${design}_eco.toml" -D eco="$name" -D synth="build/eco/$name/synth/synth.v" \
    "${partition_vars[@]}" --out "build/signoff/eco_$name" -j "$threads" --record > "build/signoff_eco_$name.log" 2>&1 \
    || status=$?
  tail -5 "build/signoff_eco_$name.log"
  echo "rehearse: sign-off took $(( $(date +%s) - start )) s, exit $status"
  exit $status
fi
