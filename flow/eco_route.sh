#!/bin/bash
# ECO route sessions: a session that stops on a pin without access point
# (exit 3) is run again from the same database with that pin's nets listed
# for rerouting; one that ends with antenna repair (exit 4) is routed again
# from the repaired database.
set -u
out=${UQA_FLOW_DIR:-build/flow}
threads=$1
start=5_3_eco_placed.odb
round=0
rm -f "$out"/eco_reroute_*.txt "$out"/5_3_eco.odb "$out"/5_3_eco_antennas_*.odb
for session in $(seq 1 30); do
    log=$out/logs/eco_route_$session.log
    UQA_ECO_START=$start UQA_ECO_ROUND=$round openroad -no_init -threads "$threads" -exit flow/eco_route.tcl > "$log" 2>&1
    status=$?
    grep "^eco_route:" "$log"
    case $status in
        0) exit 0 ;;
        3) ;;
        4) round=$((round + 1)); start=5_3_eco_antennas_$round.odb ;;
        *) tail -20 "$log"; echo "eco_route.sh: session $session failed ($status)"; exit 1 ;;
    esac
done
echo "eco_route.sh: no clean route after 30 sessions"
exit 1
