#!/bin/bash
# ============================================================================
# check_timing_model.sh : Liberty views against the flat routed block
# ============================================================================
# Each corner takes two sessions of its own: the flat block, then the view in
# a wrapper. The corners' views, parasitics and names come in the same order.
set -u

: "${PNR:?the router command}"
: "${CHECK_DIR:?a work folder}"
: "${CHECK_ODB:?the routed database}"
: "${CHECK_NETLIST:?the gate netlist}"
: "${CHECK_LIBS:?the views, slow then fast}"
: "${CHECK_SPEF:?the parasitics, slow then fast}"
CORNERS=(slow fast)
read -r -a LIBS <<< "$CHECK_LIBS"
read -r -a SPEFS <<< "$CHECK_SPEF"
LOG_DIR=$CHECK_DIR/timing
mkdir -p "$LOG_DIR"

if [ ${#LIBS[@]} -ne 2 ] || [ ${#SPEFS[@]} -ne 2 ]; then
    echo "FAIL: two views and two parasitics files expected, slow then fast"
    exit 1
fi

status=0
for index in 0 1; do
    corner=${CORNERS[$index]}
    for stage in flat view; do
        log=$LOG_DIR/${stage}_$corner.log
        started=$SECONDS
        CHECK_STAGE=$stage CHECK_CORNER=$corner CHECK_LIB=${LIBS[$index]} CHECK_SPEF=${SPEFS[$index]} \
            $PNR -exit scripts/check_timing_model.tcl > "$log" 2>&1
        result=$?
        echo "timing model: $stage session at $corner, $((SECONDS - started)) s, log $log"
        grep -h "^FAIL:\|^ok:\|^Timing view\|^  " "$log"
        if [ $result -ne 0 ]; then
            grep -q "^FAIL:" "$log" || { tail -20 "$log"; echo "FAIL: $stage session at $corner stopped with exit $result"; }
            status=1
            [ $stage = flat ] && break
        fi
    done
done
exit $status
