# credit count of the 900 MHz grade against release 1.2, from the repository root
read_slang -D TSS_900 --top tss_scheduler rtl/tss_pkg.sv rtl/tss_scheduler.sv
rename tss_scheduler grade_scheduler
read_slang --top tss_scheduler rtl/tss_pkg.sv rtl/tss_scheduler.sv
chformal -remove
proc
opt_clean
equiv_make tss_scheduler grade_scheduler equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
