# 256-ROW DERIVATIVE
# Data SRAMs three high in columns A, B and C, pins facing channel 1 and
# column C's two west like B's.
dict set plan data_columns {3 MY 3 R0 2 R0}

# Two stacks of four tags facing the compare logic between them, so that the
# farthest tag pin is about 84 um from it.
dict set plan tag_stacks {4 MY 4 R0}
dict set plan tag_block_height_max 170.0
dict set plan tag_centre_tolerance 2.0

# The stream crosses over column C, and the scan pins stand at the north end
# of the spine edge to keep the top's scan wires to slices 2 and 3 short.
dict set plan stream_column 2
dict set plan scan_pins_north 1

dict set plan top_size {554.0 653.0}
