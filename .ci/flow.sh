#!/bin/sh
# Flow checks of CI: synthesis and its clock gating, layout through detailed placement with its
# design checks, equivalence with the RTL, floorplan and scan targets, early sign-off of the placed design
set -eu
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
make THREADS="$threads" synth
make THREADS="$threads" synth_check
make THREADS="$threads" detail_place
make THREADS="$threads" checks
make THREADS="$threads" equiv
make THREADS="$threads" floorplan_check
make THREADS="$threads" early
