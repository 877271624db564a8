s/(spine_reset_n),$/(rst_n),/
s/^    if (!spine_reset_n)$/    if (!rst_n)/
