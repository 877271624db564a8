s/^set clock_period 909$/set clock_period 700/
