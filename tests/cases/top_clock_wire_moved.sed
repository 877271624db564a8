# The clock net's M7 segment from y 461712 to 490512 moved 72 nm east.
s/^      NEW M7 ( 223440 461712 ) ( \* 490512 )$/      NEW M7 ( 223512 461712 ) ( * 490512 )/
