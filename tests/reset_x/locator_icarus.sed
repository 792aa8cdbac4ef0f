# icarus 13 has no packed array parameters and no variable index into an outer packed
# dimension, so both tables are flattened and indexed by part-select
s/\[3:0\]\[8:0\]\[7:0\]/[287:0]/
s/\(table_out\|COEFFICIENT\)\[tap\]\[step\]/\1[(tap * 9 + step) * 8 +: 8]/
s/\[POSITION_ENTRIES-1:0\]\[5:0\]/[POSITION_ENTRIES * 6 - 1:0]/
s/table_out\[entry\]/table_out[entry * 6 +: 6]/
s/POSITION\[\({[^}]*}\)\]/POSITION[\1 * 6 +: 6]/

# nor does it copy a whole unpacked array in a nonblocking assignment
s/^\(\s*\)value_sample <= tap_sample;/\1for (int index = 0; index < 5; index++) value_sample[index] <= tap_sample[index];/
