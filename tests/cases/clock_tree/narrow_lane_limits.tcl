# Lane 0 held to 60 ps of insertion, which its tree exceeds at SS.
dict set limits lane0_clk {0 60 80}
