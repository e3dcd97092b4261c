#!/bin/sh
# lockstep with the pair register's bypass removed, so every even read comes from the log macro
. tests/case.sh
design=designs/umq_filter_single_log.json
source_file=rtl/umq_log_pair.sv
copy=$case_dir/umq_log_pair.sv
need "$design" "$source_file"
describe "$source_file with the bypass hit tied to 0"

sed 's/^\( *assign pair_hit = \).*;$/\11'"'"'b0;/' "$source_file" > "$copy"
changed_lines "$source_file" "$copy" 1

rtl=$(jq -r '.files[]' "$design" | sed "s|^$source_file\$|$copy|" | paste -sd ' ' -)
case " $rtl " in
  *" $copy "*) ;;
  *) give_up "$design does not list $source_file" ;;
esac
expect_fail lockstep '^lockstep [a-z0-9-]+: FAIL, .*(lockstep: [a-z_]+ differs at|umq_log_pair\.sv:[0-9]+)' \
  LOCKSTEP_DIR="$case_dir/lockstep" LOCKSTEP_SINGLE_RTL="$rtl"
