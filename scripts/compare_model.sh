#!/bin/bash
source "$(dirname "$0")/signoff_inputs.sh"

# The hand-off's netlists and parasitics, which the models were written on,
# so that a difference is the model's own and not the extraction's. The
# 150 MHz grade's hand-off is the folder 150 beside release 1.1's.
# Release 1.4's base and ECO 2 have their top's views in the folders spare
# and eco2, beside release 1.1's partition; the 5-beam product and the
# revisions have both levels' views in the folders b5, lp and ar.
handoff=build/handoff
[ "$grade" = 133 ] || handoff=build/handoff/$grade
views=$(option views $handoff)
top_views=$views
case $top_build in
  larch_bf_spare) top_views=$(option top-views $handoff/spare) ;;
  larch_bf_eco2) top_views=$(option top-views $handoff/eco2) ;;
  larch_bf_b5|larch_bf_lp|larch_bf_ar)
    views=$(option views $handoff/${top_build#larch_bf_})
    top_views=$(option top-views $handoff/${top_build#larch_bf_})
    ;;
esac
for file in $top_views/larch_bf.v $views/larch_lane.v; do
  [ -f "$file" ] || cannot_run "missing $file"
done
source[larch_lane]="handoff@$(sha256sum < "$views/larch_lane.v" | cut -c1-8)"
source[larch_bf]="handoff@$(sha256sum < "$top_views/larch_bf.v" | cut -c1-8)"
mkdir -p "$scratch/model"

# Tolerance on every arc. Paths inside the top agree within 5 ps; those that
# start or end in a partition go through its own timing view, which differs
# from its netlist by up to about 40 ps.
tolerance=$(option tolerance-ps 50)

flat_sessions=()
model_sessions=()
for corner in $(option corners "slow fast"); do
  settings="LARCH_MODEL=$(option model-$corner $top_views/larch_bf_$corner.lib) \
    LARCH_TOP_NETLIST=$top_views/larch_bf.v LARCH_LANE_NETLIST=$views/larch_lane.v \
    LARCH_TOP_SPEF=$top_views/larch_bf_$corner.spef LARCH_LANE_SPEF=$views/larch_lane_$corner.spef \
    LARCH_SDC=$(constraints_of larch_bf func) LARCH_LANE_SDC=$(constraints_of larch_lane func) LARCH_TOLERANCE_PS=$tolerance"
  flat_sessions+=("sta scripts/compare_model.tcl $corner model_flat_$corner LARCH_VIEW=flat $settings \
    LARCH_FIGURES=$scratch/model/flat_$corner.txt")
  model_sessions+=("sta scripts/compare_model.tcl $corner model_$corner LARCH_VIEW=model $settings \
    LARCH_FIGURES=$scratch/model/model_$corner.txt LARCH_FLAT_FIGURES=$scratch/model/flat_$corner.txt \
    LARCH_REPORT=$scratch/model/compare_$corner.rpt")
done
run_sessions "${flat_sessions[@]}" || exit 1
run_sessions "${model_sessions[@]}"
