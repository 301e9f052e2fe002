# Synthesis of phobos_ll to ASAP7 cells
yosys -import

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set vt_list $::env(SYNTH_VT)
set corner $::env(SYNTH_CORNER)
set lib_dir $::env(LIB_DIR)

# libraries
proc vt_tag {vt} { return [string map {VT ""} $vt] }
set cell_libs {}
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_${corner}_nldm_*.lib]
set first_tag [vt_tag [lindex $vt_list 0]]

foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach macro $::env(MACROS) {
  read_liberty -lib $lib_dir/$macro.lib
}

# design
set rtl_files [split [string trim $::env(RTL_FILES)]]
read_slang -j $::env(NUM_THREADS) --top $top {*}$rtl_files
hierarchy -check -top $top

# coarse synthesis, flat
synth -top $top -flatten -run :fine
opt -purge

# fine synthesis without the stock adder map
synth -top $top -run fine: -noabc
opt -purge

# Fine clock gates on register enables, which clockgate finds only on single-bit flops.
# SE is tied low here and joined to scan_en when the flops are swapped for scan flops.
clockgate -pos $::env(SYNTH_CLOCKGATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_CLOCKGATE_MIN_FLOPS)

# Register names. A flop takes the name of the net it drives, which is the higher
# level's name where a port passes it on (link_rst, u_ahb_regs.cfg_ack_sync). A flop
# that drives an output port directly takes the port bit's name with _reg appended
# (phy_tx_data[412]_reg): with the port's own name, the extracted parasitics' nodes of
# the port net (phy_tx_data[412]:8) would read as pins of the register.
splitnets
select -set port_registers o:* %ci1 t:*DFF* %i
yosys rename -wire -suffix _reg @port_registers
yosys rename -wire -move-to-cell t:*DFF* @port_registers %d

# flops from the first Vt, never DFFHQx4, which has no scan twin
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic mapping for delay
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$first_tag"
puts $channel "set_load 3.898"
close $channel

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $::env(SYNTH_ABC_DELAY_PS) -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# clean-up and ties
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_tag H -locell TIELOx1_ASAP7_75t_$first_tag L
insbuf -buf BUFx2_ASAP7_75t_$first_tag A Y
opt_clean -purge
check -assert

# reports and netlist
set stat_args {}
foreach lib [concat $cell_libs [lmap macro $::env(MACROS) {string cat $lib_dir/$macro.lib}]] {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/synth_stat.json stat -json {*}$stat_args
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
