/^  PIN cfg_addr\[0\]$/,/^  END cfg_addr\[0\]$/s/RECT .*;/RECT  0 100.008 0.2 100.032 ;/
