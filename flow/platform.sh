#!/usr/bin/env bash
set -euo pipefail

kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
out="${1:?give the output folder, e.g. build/platform/asap7}"
cells="${CELLS_DIR:-$(cd "$(dirname "$0")" && pwd)/cells}"

[ -f "$kit/config.mk" ] || { echo "platform: no ASAP7 kit at $kit" >&2; exit 1; }
for list in dont_use clock hold_fix hold_delay tie tap fill; do
  [ -s "$cells/$list.txt" ] || { echo "platform: cell list $cells/$list.txt is missing or empty" >&2; exit 1; }
done

# Every line of a list without its comments
entries() {
  sed -e 's/#.*//' -e 's/[[:space:]]*$//' -e '/^$/d' "$cells/$1.txt"
}

# The copy may bar more cells than the kit, never fewer
set -f
for pattern in $(sed -n 's/^export DONT_USE_CELLS *+\{0,1\}= *//p' "$kit/config.mk"); do
  entries dont_use | grep -qxF "$pattern" \
    || { echo "platform: the kit bars $pattern, and dont_use.txt does not" >&2; exit 1; }
done
set +f

# KIT CELLS
# The standard cells of the three Vt that the flow reads, from the kit's LEF and from its
# Liberty at each corner
kit_cells="$(mktemp -d)"
trap 'rm -rf "$kit_cells"' EXIT
sed -n 's/^MACRO \([A-Za-z0-9_]*\).*/\1/p' "$kit"/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef | sort -u > "$kit_cells/lef"
for corner in SS TT FF; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    for vt in L R SL; do
      library=("$kit"/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*)
      [ -f "${library[0]}" ] || { echo "platform: the kit has no $family ${vt}VT library at $corner" >&2; exit 1; }
      zcat -f "${library[0]}"
    done
  done | sed -n 's/^[[:space:]]*cell[[:space:]]*([[:space:]]*"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\}[[:space:]]*).*/\1/p' \
    | sort -u > "$kit_cells/$corner"
  [ -s "$kit_cells/$corner" ] || { echo "platform: no cell read from the kit's Liberty at $corner" >&2; exit 1; }
done

# A listed name or pattern must match a cell of the kit, so a typing error cannot pass as a
# removed cell. Cells with timing must be in the Liberty of every corner as well; taps,
# fillers and decaps are physical only.
matches() {
  local regex
  regex="$(printf '%s' "$1" | sed -e 's/[.]/\\./g' -e 's/[*]/.*/g' -e 's/[?]/./g')"
  grep -qx -e "$regex" "$2"
}
set -f
for list in dont_use clock hold_fix hold_delay tie tap fill; do
  for cell in $(entries $list | awk '{print $1}'); do
    matches "$cell" "$kit_cells/lef" \
      || { echo "platform: $list.txt names $cell, which matches no cell in the kit's LEF" >&2; exit 1; }
    case $list in
      tap|fill) continue ;;
    esac
    for corner in SS TT FF; do
      matches "$cell" "$kit_cells/$corner" \
        || { echo "platform: $list.txt names $cell, which matches no cell in the kit's $corner Liberty" >&2; exit 1; }
    done
  done
done
set +f

# KIT FILES BY LINK
rm -rf "$out"
mkdir -p "$out"
for entry in "$kit"/*; do
  name="$(basename "$entry")"
  [ "$name" = config.mk ] && continue
  ln -s "$entry" "$out/$name"
done

# CONFIGURATION
# The kit's own settings come first. The lines added below only bar more cells or
# name which of the kit's cells fills a role, so the kit's rule decks still apply.
{
  cat "$kit/config.mk"
  echo
  echo "# Added by flow/platform.sh from flow/cells"
  echo "export DONT_USE_CELLS = $(entries dont_use | tr '\n' ' ')"
  echo "export TIEHI_CELL_AND_PORT = $(entries tie | grep -i tiehi)"
  echo "export TIELO_CELL_AND_PORT = $(entries tie | grep -i tielo)"
  echo "export HOLD_BUF_CELL = $(entries hold_fix | head -1)"
  echo "export MIN_BUF_CELL_AND_PORTS = $(entries hold_fix | head -1) A Y"
  echo "export ABC_DRIVER_CELL = $(entries hold_fix | head -1)"
  echo "export TAP_CELL_NAME = $(entries tap | head -1)"
  echo "export FILL_CELLS = $(entries fill | tr '\n' ' ')"
  echo "export CTS_BUF_LIST = $(entries clock | tr '\n' ' ')"
} > "$out/config.mk"

echo "platform: $out from $kit"
