#!/usr/bin/env bash
# ==========================================================================
# plant.sh : plants a revision's fault in another level's patched copy
# ==========================================================================
# The fault patches name the 1.1 GHz revision's copy (build/pce_eco/src).
# The 1.2 GHz revision's copy holds the same sources under its own folder,
# so the patch is applied there with the folder renamed.
set -euo pipefail
patch_file=$1
copy=$2

test -d "$copy/src" || { echo "plant: no patched copy in $copy"; exit 1; }
sed "s#build/pce_eco/src/#$copy/src/#g" "$patch_file" | patch -p1 --forward --no-backup-if-mismatch
