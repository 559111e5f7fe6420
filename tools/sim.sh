#!/usr/bin/env bash
# ===========================================================================
# sim.sh  Four-state simulation of a testbench with poppy
# ===========================================================================
#
# tools/sim.sh TOP FILE... [+PLUSARG...]
# Netlists run on zero-delay cell models, so specify blocks are left out.
# The exit status is the simulator's: 1 on $error, $fatal or a failed assertion.

set -euo pipefail

top=$1
shift
exec poppy sim -nospecify --top "$top" "$@"
