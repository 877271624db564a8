s/^set clock_period \([0-9][0-9.]*\)\(.*\)$/set clock_period [expr {\1 - 209}]\2/
