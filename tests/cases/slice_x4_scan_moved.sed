# scan_en of the derivative's slice moved down the spine edge into the south
# half.
/^    - scan_en + NET /,/;$/s/+ FIXED ( \([0-9]*\) [0-9]* ) \([NSEWF]*\) ;/+ FIXED ( \1 100008 ) \2 ;/
