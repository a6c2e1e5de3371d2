# ELABORATE
hierarchy -check -top estimator_check
proc
flatten
memory
opt_clean
cutpoint -blackbox
check -assert

# AIG WITH ONE PROPERTY
chformal -lower
clk2fflogic
miter -assert estimator_check
techmap
opt -fast
setundef -zero
setundef -zero -init
aigmap
