#!/bin/sh
# check-reset with the result queue's held_count left out of reset
. tests/case.sh
: "${RTL_FILES:?}"
source_file=rtl/umq_result_queue.sv
copy=$case_dir/umq_result_queue.sv
need "$source_file"
describe "$source_file with the line held_count <= '0 taken out of its reset branch"

sed "/if (!rst_n) begin/,/end else begin/{/held_count <= '0;/d}" "$source_file" > "$copy"
changed=$(diff "$source_file" "$copy" | grep -c '^<' || true)
[ "$changed" -eq 1 ] || give_up "$changed lines taken out of $source_file, not 1"

rtl=$(printf '%s\n' $RTL_FILES | sed "s|^$source_file\$|$copy|" | paste -sd ' ' -)
expect_fail check-reset 'unknown control output .*result_valid x' RESET_RTL="$rtl"
