# Stream bit 0 of the derivative's slice, north and south, moved west over
# the interface band, still lined up and on the M5 tracks in R0 and after MY.
/^    - ft_\(in\|out\)_data\[0\] + NET /,/;$/s/+ FIXED ( [0-9]* \([0-9]*\) ) \([NSEWF]*\) ;/+ FIXED ( 10008 \1 ) \2 ;/
