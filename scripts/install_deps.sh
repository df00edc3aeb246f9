#!/usr/bin/env bash
# ==========================================================================
# install_deps.sh : install the packages that the checks use
# ==========================================================================
set -euo pipefail

# ---- Debian packages -----------------------------------------------------
packages=()
command -v make    >/dev/null || packages+=(make)
command -v rsync   >/dev/null || packages+=(rsync)
command -v python3 >/dev/null || packages+=(python3)
if [ ${#packages[@]} -gt 0 ]; then
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${packages[@]}"
fi

# ---- Tools of the machine ------------------------------------------------
# The sign-off command and the EDA tools are part of the machine, not of any
# package registry, so a missing one stops the run here.
missing=0
for tool in signoff verilator openroad yosys; do
    if ! command -v "$tool" >/dev/null; then
        echo "install_deps: required tool '$tool' is not installed" >&2
        missing=1
    fi
done
exit $missing
