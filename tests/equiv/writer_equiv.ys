# ELABORATE
hierarchy -check -top writer_equiv
proc
flatten
memory
opt_clean

# SHARED BUFFER RAMS
cd writer_equiv
delete c:mutant.* t:fakeram_256x128 %i
connect -set mutant.ram[0].memory.read_data original.ram[0].memory.read_data
connect -set mutant.ram[1].memory.read_data original.ram[1].memory.read_data
connect -set mutant.ram[2].memory.read_data original.ram[2].memory.read_data
connect -set mutant.ram[3].memory.read_data original.ram[3].memory.read_data
connect -set mutant.ram[4].memory.read_data original.ram[4].memory.read_data
connect -set mutant.ram[5].memory.read_data original.ram[5].memory.read_data
connect -set mutant.ram[6].memory.read_data original.ram[6].memory.read_data
connect -set mutant.ram[7].memory.read_data original.ram[7].memory.read_data
cutpoint -blackbox
select -assert-count 8 t:$anyseq
cd ..
check -assert

# AIG WITH ONE PROPERTY
chformal -lower
clk2fflogic
miter -assert writer_equiv
techmap
opt -fast
setundef -zero
setundef -zero -init
aigmap
