#!/bin/sh
# ===========================================================================
# stage_stamps.sh : keep flow results whose inputs are unchanged
# ===========================================================================

# Usage: stage_stamps.sh keep|record ROOT RESULTS STAMPS
#
# make judges the flow's results by dates, and a fresh checkout dates every
# source anew. Each stage is stamped instead with a hash of its inputs'
# content and of the stages before it. keep deletes the results from the
# first stage whose hash differs, and dates the rest in stage order so that
# make takes them as current. record stamps each stage that has begun.

set -eu

mode=$1
root=$2
results=$3
stamps=$4

stages="synth floorplan place cts grt route finish"

inputs() {
  case $1 in
    synth)     ls "$root"/rtl/*.sv
               echo "$root/constraints/eq_slice.sdc" "$root/flow/config.mk" "$root/flow/orfs.mk" ;;
    floorplan) echo "$root"/flow/hooks/outline.tcl "$root"/flow/hooks/floorplan.tcl \
                    "$root"/flow/hooks/scan_swap.tcl "$root"/flow/hooks/pdn.tcl "$root"/flow/hooks/check.tcl ;;
    place)     echo "$root"/flow/hooks/post_global_place.tcl "$root"/flow/hooks/spare_cells.tcl \
                    "$root"/flow/hooks/scan_stitch.tcl ;;
    cts)       echo "$root"/flow/hooks/pre_cts.tcl "$root"/flow/hooks/post_cts.tcl ;;
    grt)       echo "$root"/flow/hooks/pre_global_route.tcl ;;
  esac
}

outputs() {
  case $1 in
    synth)     echo 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc mem.json clock_period.txt ;;
    floorplan) echo 2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_2_floorplan_macro.tcl \
                    2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc ;;
    place)     echo 3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_2_place_iop.tcl 3_3_place_gp.odb \
                    3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc ;;
    cts)       echo 4_1_cts.odb 4_cts.odb 4_cts.sdc ;;
    grt)       echo 5_1_grt.odb 5_1_grt.sdc ;;
    route)     echo route.guide 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc ;;
    finish)    echo 6_1_fill.odb 6_1_fill.sdc 6_1_merged.gds 6_final.odb 6_final.sdc 6_final.gds \
                    6_final.def 6_final.v 6_final.spef ;;
  esac
}

# Whether the stage has begun, so that a stage that stopped part way, as
# CI stops after global placement, is kept and continued
has_output() {
  for file in $(outputs "$1"); do
    [ ! -e "$results/$file" ] || return 0
  done
  return 1
}

mkdir -p "$stamps"
hash=$( (openroad -version; yosys -V) 2>&1 | sha256sum | cut -c1-64)
time=$(($(date +%s) - 30))
stale=0

for stage in $stages; do
  files=$(inputs $stage)
  hash=$( (echo "$hash"; [ -z "$files" ] || cat $files) | sha256sum | cut -c1-64)
  stamp="$stamps/$stage.sha256"
  case $mode in
    keep)
      if [ $stale -eq 0 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] \
         && has_output $stage; then
        for file in $(outputs $stage); do
          [ ! -e "$results/$file" ] || touch -d "@$time" "$results/$file"
        done
        time=$((time + 1))
        echo "stage_stamps: $stage kept"
      else
        stale=1
        rm -f "$stamp"
        for file in $(outputs $stage); do
          rm -f "$results/$file"
        done
      fi ;;
    record)
      if has_output $stage; then
        echo "$hash" > "$stamp"
      fi ;;
    *)
      echo "stage_stamps: unknown mode $mode" >&2
      exit 1 ;;
  esac
done
