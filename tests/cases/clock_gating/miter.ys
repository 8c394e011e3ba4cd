read_rtlil post.il
hierarchy -top miter
techmap
opt -fast
setundef -zero
setundef -init -zero
async2sync
chformal -assume -early
formalff -clk2ff -ff2anyinit
flatten
setundef -undriven -anyseq
opt -full
techmap
opt -fast
setundef -zero
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit miter.aig
