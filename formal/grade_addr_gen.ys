# Address generator with TSS_900 against release 1.2's, at the outputs

# release 1.2
read_slang --top tss_addr_gen rtl/tss_pkg.sv rtl/tss_addr_gen.sv
prep -flatten -top tss_addr_gen
rename tss_addr_gen gold
design -stash gold

# grade
read_slang -D TSS_900 --top tss_addr_gen rtl/tss_pkg.sv rtl/tss_addr_gen.sv
prep -flatten -top tss_addr_gen
rename tss_addr_gen gate
design -copy-from gold -as gold gold

# The row registers differ, so the two are compared only at the ports. Every
# register resets to zero, which the zero initial state stands for. No
# assumption on the pitch is needed because both read the same triple register.
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt -full
techmap
opt -fast
dffunmap
setundef -zero -init
aigmap
opt_clean -purge

# The writer warns that pitch bit 31 is undriven. It is an input port bit and
# stays one input, so the warning is harmless.
write_aiger -zinit build/formal/grade_addr_gen.aig
