#!/bin/sh
# Partition through global placement, its checks and its equivalence with the RTL
set -e
cd "$(dirname "$0")/.."
make -f flow/flow.mk place
make -f flow/flow.mk checks
make -f flow/flow.mk floorplan_check
make -f flow/flow.mk equiv
make -f flow/flow.mk timing congestion
echo "ci_place: pass"
