# Hazard table with TSS_900 against release 1.2's, register for register

# release 1.2
read_slang --top tss_hazard_table rtl/tss_pkg.sv formal/cells.sv rtl/tss_clock_gate.sv rtl/tss_hazard_table.sv
chformal -remove
prep -flatten -top tss_hazard_table
async2sync
rename tss_hazard_table gold
design -stash gold

# grade
read_slang -D TSS_900 --top tss_hazard_table rtl/tss_pkg.sv formal/cells.sv rtl/tss_clock_gate.sv rtl/tss_hazard_table.sv
chformal -remove
prep -flatten -top tss_hazard_table
async2sync
rename tss_hazard_table gate
design -stash gate

# match by name and prove
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
