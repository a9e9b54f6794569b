#!/usr/bin/env bash
# Digest of a synthesized netlist, with the checkout's path taken out of its source attributes
# Run as: scripts/synth_digest.sh NETLIST
# Yosys writes the absolute path of each RTL file into the netlist's src attributes; the digest replaces everything
# up to /rtl/ by rtl/, so that the same netlist from any checkout gives the same digest.
set -u
netlist=${1:-}
if [ ! -s "$netlist" ]; then
    echo "synth_digest: FAIL, no netlist '$netlist'" >&2
    exit 1
fi
sed -E 's|/[^ "]*/rtl/|rtl/|g' "$netlist" | sha256sum | cut -d' ' -f1
