# The 900 MHz grade's restructured modules against release 1.2's, register by
# register. Run from the top of the checkout: yosys -q formal/grade_tss_900.ys

# reset synchronizer
read_slang --top tss_reset_sync formal/cells.sv rtl/tss_reset_sync.sv
hierarchy -top tss_reset_sync
proc
flatten
async2sync
opt_clean
rename tss_reset_sync gold
design -stash gold

read_slang -D TSS_900 --top tss_reset_sync formal/cells.sv rtl/tss_reset_sync.sv
hierarchy -top tss_reset_sync
proc
flatten
async2sync
opt_clean
rename tss_reset_sync gate
sat -seq 1 -prove rst_n_port rst_n_sync -verify gate
delete -port gate/rst_n_port
design -copy-from gold -as gold gold
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
design -reset

# AXI master
# The grade gates the port valids and readies with rst_n_port, which is the
# same function of the pin and the synchronizer as rst_n, so it is tied to it.
# async2sync turns the clock gates' latches into logic that the proof can read.
read_slang --top tss_axi_master formal/cells.sv rtl/tss_pkg.sv rtl/tss_clock_gate.sv rtl/tss_axi_master.sv
hierarchy -top tss_axi_master
proc
flatten
async2sync
opt_clean
rename tss_axi_master gold
design -stash gold

read_slang -D TSS_900 --top tss_axi_master formal/cells.sv rtl/tss_pkg.sv rtl/tss_clock_gate.sv rtl/tss_axi_master.sv
hierarchy -top tss_axi_master
proc
flatten
async2sync
opt_clean
rename tss_axi_master gate
delete -port gate/rst_n_port
cd gate
connect -set rst_n_port rst_n
cd
design -copy-from gold -as gold gold
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
design -reset

# fill packer, with the staging wrappers as black boxes
read_verilog -sv -lib formal/macros.sv
read_slang --top tss_fill_packer --blackboxed-module tss_sram_64x256 formal/cells.sv rtl/tss_pkg.sv rtl/tss_clock_gate.sv rtl/tss_sram_64x256.sv rtl/tss_fill_packer.sv
hierarchy -top tss_fill_packer
proc
memory -nomap
memory_map
flatten
async2sync
opt_clean
rename tss_fill_packer gold
design -stash gold

read_verilog -sv -lib formal/macros.sv
read_slang -D TSS_900 --top tss_fill_packer --blackboxed-module tss_sram_64x256 formal/cells.sv rtl/tss_pkg.sv rtl/tss_clock_gate.sv rtl/tss_sram_64x256.sv rtl/tss_fill_packer.sv
hierarchy -top tss_fill_packer
proc
memory -nomap
memory_map
flatten
async2sync
opt_clean
rename tss_fill_packer gate
design -copy-from gold -as gold gold
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
