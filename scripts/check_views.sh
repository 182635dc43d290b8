#!/bin/sh
# ----------------------------------------------------------------------------
# check_views.sh  Every hand-off view present, filled and self-contained
# ----------------------------------------------------------------------------
set -u

if [ $# -lt 2 ]; then
    echo "VIEWS FAIL: usage: check_views.sh FOLDER VIEW..."
    exit 1
fi
folder=$1
shift

failures=0
fail() {
    echo "VIEWS FAIL: $1"
    failures=$((failures + 1))
}

if [ ! -d "$folder" ]; then
    fail "no folder $folder"
    exit 1
fi

for view in "$@"; do
    path=$folder/$view
    if [ ! -e "$path" ]; then
        fail "$view is missing"
    elif [ ! -s "$path" ]; then
        fail "$view is empty"
    fi
done

# Constraints for the chip source no file and name nothing inside the block
for view in "$@"; do
    path=$folder/$view
    case $view in *.sdc) ;; *) continue ;; esac
    [ -s "$path" ] || continue
    found=$(grep -v '^[[:space:]]*#' "$path" \
              | grep -n -E '(^|[^[:alnum:]_])(source|at_mean_arrival|mean_clock_arrival|reference_pin|get_pins|get_cells|get_nets)([^[:alnum:]_]|$)|::env|/opt/' \
              | head -1)
    if [ -n "$found" ]; then
        fail "$view is not self-contained: $found"
    fi
done

# Supply pins of the abstract
for view in "$@"; do
    case $view in *.lef) ;; *) continue ;; esac
    [ -s "$folder/$view" ] || continue
    for net in VDD VSS; do
        if ! awk -v pin="$net" '$1 == "PIN" && $2 == pin { inside = 1 }
                                inside && $1 == "LAYER" && $2 == "M7" { found = 1 }
                                $1 == "END" && $2 == pin { inside = 0 }
                                END { exit !found }' "$folder/$view"; then
            fail "$view has no $net pin on M7"
        fi
    done
done

if [ "$failures" -ne 0 ]; then
    echo "VIEWS FAIL: $failures faults in $folder"
    exit 1
fi
echo "VIEWS PASS: $# views in $folder"
for view in "$@"; do
    printf '  %-18s %12d bytes\n' "$view" "$(wc -c < "$folder/$view")"
done
