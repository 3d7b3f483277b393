#!/usr/bin/env bash
# Cluster views for the tile: LEF, slow, typical and fast Liberty and the boundary latencies, in the work area's results.
#
# The cluster run's own abstract is taken when it exists. Until then we make
# an early one from the cluster's latest database with ORFS's
# generate_abstract, in the tile's own work area. A database from before the
# cluster's clock tree gets a tree first (without repair), because its clock
# pin still drives every register through the clock gates, and
# write_timing_model would put those nanoseconds into every arc. A database
# from global placement alone (as CI leaves it) gives views that serve
# synthesis only; a later placed database replaces them.
set -euo pipefail

cluster_results=$1
work=$2
views=$work/results/asap7/cgra_cluster/base
orfs=(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/cgra_cluster/config.mk"
      WORK_HOME="$PWD/$work" NUM_CORES="${FLOW_THREADS:?}")

newest_input=""
views_made=(cgra_cluster.lef cgra_cluster_slow.lib cgra_cluster_typ.lib cgra_cluster_fast.lib)
for name in "${views_made[@]}"; do
  file=$cluster_results/$name
  [ -f "$file" ] || { newest_input=""; break; }
  newest_input=$file
done
if [ -n "$newest_input" ]; then
  source_kind="the cluster run's abstract"
else
  for stage in 6_final 5_route 4_cts 3_place 3_3_place_gp; do
    if [ -f "$cluster_results/$stage.odb" ]; then
      newest_input=$cluster_results/$stage.odb
      break
    fi
  done
fi

have_views=1
for name in "${views_made[@]}"; do
  [ -f "$views/$name" ] || have_views=0
done

if [ -z "$newest_input" ]; then
  if [ $have_views = 1 ]; then
    echo "cluster views: no cluster database now, keeping the views made before"
    exit 0
  fi
  echo "cluster views: no cluster abstract or placed database in $cluster_results"
  exit 1
fi
if [ $have_views = 1 ] && [ ! "$newest_input" -nt "$views/cgra_cluster_fast.lib" ]; then
  echo "cluster views: up to date with $newest_input"
  exit 0
fi

rm -rf "$work"
mkdir -p "$views"
if [ "${source_kind:-}" ]; then
  for name in "${views_made[@]}"; do
    cp "$cluster_results/$name" "$views"/
  done
  # The boundary latencies that the tile's tree balances to (cts_balance.tcl)
  for corner in slow typ fast; do
    if [ -f "$cluster_results/cgra_cluster_$corner.latency" ]; then
      cp "$cluster_results/cgra_cluster_$corner.latency" "$views"/
    fi
  done
  echo "cluster views: copied $source_kind"
  exit 0
fi

stage=$(basename "$newest_input" .odb)
cp "$newest_input" "$cluster_results/$stage.sdc" "$views"/
if [ "$stage" = 3_place ]; then
  "${orfs[@]}" SKIP_CTS_REPAIR_TIMING=1 do-cts
  stage=4_cts
fi

# One session a corner, so that the fast view keeps its own clock to output.
# Sign-off also wants the typical corner, which the cluster's flow leaves out.
# The data inputs get the final views' slew limit, so that the tile's
# placement repairs against the same pins.
for corner in slow typ fast; do
  "${orfs[@]}" ABSTRACT_SOURCE=$stage CORNERS=$corner \
    TYP_LIB_FILES='$(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)' do-generate_abstract
  python3 flow/cgra_cluster/view_limits.py "$views/cgra_cluster_$corner.lib" \
    --max-transition "${VIEW_INPUT_SLEW_PS:?}" --skip clk
done
echo "cluster views: early abstract from the cluster's $(basename "$newest_input"), through $stage"
