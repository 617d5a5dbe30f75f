# Synthesis with Yosys at the slow corner, hierarchy kept

yosys -import
set build $::env(BUILD)
set block_dir $::env(BLOCK_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $block_dir/config.tcl
file mkdir $build/lib $build/reports

# Run-time libraries
# ABC reads no compressed Liberty, so the slow views are unpacked under build/.
set libs {}
foreach vt $synth_vts {
  set vt_name ${vt}VT
  set sources [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt_name}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt_name}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt_name}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt_name}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt_name}_SS_nldm_211120.lib.gz]
  foreach source $sources {
    set copy $build/lib/[file rootname [file tail [string map {.gz {}} $source]]].lib
    if {[file extension $source] eq ".gz"} {
      exec gzip -dc $source > $copy
    } else {
      file copy -force $source $copy
    }
    lappend libs $copy
  }
}
set flop_lib [lindex $libs 0]

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Cells and the SRAM as black boxes
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro_master.lib

# RTL
set slang_args [list --top $design --keep-hierarchy]
foreach name $synth_blackboxes {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
chformal -remove
delete t:\$print

# Register names
# opt_clean names a net after the first of its wires in alphabetical order, so a register that also drives a
# renamed copy of itself (next_cand beside next_round) took the copy's name, and the RTL comparison lost it. A mark
# on each register's own wire, set before any optimization, makes opt_clean keep that name.
setattr -set fme_register 1 t:\$*dff* %x:+\[Q\] w:* %i

# Generic synthesis
# Adders stay as Yosys builds them (Kogge-Stone carry) rather than the kit's full-adder cells, which were slower at 1 GHz.
# The case tables of fme_sched become ROMs, and no register is merged into a ROM's read port, because the RTL
# comparison then finds registers that the RTL does not have.
synth -top $design -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_DLATCH*

# Flops and gates
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_[lindex $synth_vts 0]"
puts $channel "set_load 3.898"
close $channel
abc -D $synth_clock_ps -constr $constraints {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge

# Constants
set tie_vt [lindex $synth_vts 0]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_vt H -locell TIELOx1_ASAP7_75t_$tie_vt L

# Netlist and reports
check -assert -mapped
tee -q -o $build/reports/synth_stat.txt stat -top $design {*}$lib_args -liberty $lib_dir/$macro_master.lib
tee -q -o $build/reports/synth_stat.json stat -json {*}$lib_args -liberty $lib_dir/$macro_master.lib
write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
