#!/usr/bin/env bash
# Synthesizable sources of the top level, package first
set -euo pipefail
echo rtl/pkg/lawu_pkg.sv
find rtl/common rtl/capture rtl/cond rtl/lanes rtl/loop rtl/bsn rtl/hist rtl/lock rtl/record rtl/sdram rtl/snapshot rtl/flash rtl/profile rtl/readout rtl/host rtl/top -name '*.sv' 2>/dev/null | sort
