#!/usr/bin/env bash
# Views of qarb16 under the name qarb
set -euo pipefail
views="$1"
out="$2"
mkdir -p "$out"
cp "$views/qarb.lef" "$views/qarb_slow.lib" "$views/qarb16_slow.lib" "$out/"

# Rename the derivative's macro
sed -e 's/^MACRO qarb16$/MACRO qarb/' -e 's/^END qarb16$/END qarb/' -e 's/FOREIGN qarb16 /FOREIGN qarb /' \
    "$views/qarb16.lef" > "$out/qarb16.lef"
grep -q "^MACRO qarb$" "$out/qarb16.lef" || { echo "same_name_views: no macro renamed"; exit 1; }
echo "same_name_views: $out/qarb16.lef names its macro qarb"
