/^ *- u_slice1 msc_slice /s/ N ;$/ FN ;/
