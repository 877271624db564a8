s/^  reg          spine_reset_n;$/  reg          spine_reset_n, reset_early_n;/
s/^    spine_reset_n <= rst_n;$/    {spine_reset_n, reset_early_n} <= {reset_early_n, rst_n};/
