# A spread of 5 ps, which no six-bit bus meets.
set spread_limit 5
