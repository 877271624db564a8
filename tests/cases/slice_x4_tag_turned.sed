# Tag SRAM 0 of the derivative's slice, in the west stack, turned to face west.
/^ *- gen_sub\\\[0\\\]\.u_tag\.u_ram fakeram7_256x32 /s/ FN ;$/ N ;/
