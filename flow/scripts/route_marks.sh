#!/usr/bin/env bash
# =============================================================================
# route_marks.sh  Marks of the routed stage's steps
# =============================================================================
set -euo pipefail

if [ $# -ne 5 ]; then
  echo "usage: route_marks.sh MARKS STAMP DATABASE held|restore|mark STEP" >&2
  exit 2
fi
marks=$1
stamp=$2
database=$3
action=$4
step=$5

key=$(sha256sum < "$stamp" | cut -d' ' -f1)

digest() {
  sha256sum < "$1" | cut -d' ' -f1
}

# Each line holds the input stamp's hash, a step and the hash of the database
# that the step left, whose copy is MARKS.STEP.odb. A chain of other inputs
# is stale.
chained() {
  [ -s "$marks" ] && [ "$(head -n 1 "$marks" | cut -d' ' -f1)" = "$key" ] \
    && grep -q "^$key $1 " "$marks"
}

case $action in

  held)
    chained "$step"
    ;;

  # The database as STEP left it, and the chain cut after STEP, before the
  # next step runs. A step stopped halfway leaves the database unknown.
  restore)
    chained "$step" || { echo "route marks: $step is not in the chain" >&2; exit 1; }
    want=$(grep "^$key $step " "$marks" | cut -d' ' -f3)
    if ! [ -f "$database" ] || [ "$(digest "$database")" != "$want" ]; then
      [ "$(digest "$marks.$step.odb")" = "$want" ] \
        || { echo "route marks: the copy of $step is not the one marked" >&2; exit 1; }
      cp "$marks.$step.odb" "$database"
      echo "route marks: database put back as $step left it"
    fi
    line=$(grep -n "^$key $step " "$marks" | cut -d: -f1)
    for later in $(tail -n +"$((line + 1))" "$marks" | cut -d' ' -f2); do
      rm -f "$marks.$later.odb"
    done
    head -n "$line" "$marks" > "$marks.new"
    mv "$marks.new" "$marks"
    ;;

  # The first step starts a new chain.
  mark)
    if [ "$step" = detail ]; then
      rm -f "$marks".*.odb
      : > "$marks"
    elif ! [ -s "$marks" ] || [ "$(head -n 1 "$marks" | cut -d' ' -f1)" != "$key" ]; then
      echo "route marks: no chain of these inputs to add $step to" >&2
      exit 1
    fi
    cp "$database" "$marks.$step.odb"
    echo "$key $step $(digest "$database")" >> "$marks"
    echo "route marks: $step marked"
    ;;

  *)
    echo "route marks: unknown action $action" >&2
    exit 2
    ;;
esac
