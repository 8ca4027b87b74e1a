#!/usr/bin/env bash
# Items of make signoff, in stages of lanes that run side by side. Lanes of one stage share no built file: each
# stage starts once every lane of the one before has ended, and the files that two lanes would both read are
# built in a stage of their own first. Every item runs even when one before it failed; each writes its output
# to ITEMS/ITEM.log, which is printed whole once its stage has ended, with the item's start and end.
#
# usage: signoff_lanes.sh ITEMS MAKE_OPTIONS -- STAGE [-- STAGE ...]
#   a STAGE is lanes separated by '|', a lane is items in order
set -u
items_dir=$1
shift
make_options=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  make_options+=("$1")
  shift
done
mkdir -p "$items_dir"
failed=()

run_lane() {
  local item
  for item in "$@"; do
    date -u +%H:%M:%S > "$items_dir/$item.start"
    ${MAKE:-make} "${make_options[@]}" "$item" > "$items_dir/$item.log" 2>&1
    echo $? > "$items_dir/$item.status"
    date -u +%H:%M:%S > "$items_dir/$item.end"
  done
}

while [ $# -gt 0 ]; do
  shift
  stage=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    stage+=("$1")
    shift
  done
  lanes=()
  lane=()
  pids=()
  order=()
  for word in "${stage[@]}" "|"; do
    if [ "$word" = "|" ]; then
      if [ ${#lane[@]} -gt 0 ]; then
        run_lane "${lane[@]}" &
        pids+=($!)
        order+=("${lane[@]}")
      fi
      lane=()
    else
      rm -f "$items_dir/$word.status"
      lane+=("$word")
    fi
  done
  wait "${pids[@]}"
  for item in "${order[@]}"; do
    echo "=== $item ($(cat "$items_dir/$item.start" 2>/dev/null) to $(cat "$items_dir/$item.end" 2>/dev/null) UTC)"
    cat "$items_dir/$item.log" 2>/dev/null
    status=$(cat "$items_dir/$item.status" 2>/dev/null)
    if [ "$status" != "0" ]; then
      echo "=== $item failed (status ${status:-missing})"
      failed+=("$item")
    fi
  done
done
echo "failed: ${failed[*]:-none}"
[ ${#failed[@]} -eq 0 ]
