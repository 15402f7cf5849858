yosys -import

set design $::env(DESIGN)
set build $::env(BUILD)
source flow/platform.tcl
source flow/$design.tcl

# libraries
set liberty_args {}
foreach flavour $synth_flavours {
  foreach lib [cell_libs $flavour SS] {
    read_liberty -lib -overwrite $lib
    lappend liberty_args -liberty $lib
  }
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# macros and hardened blocks stay black boxes
foreach lib [concat $sram_libs [split [string trim $::env(BLOCK_LIBS)]]] {
  read_liberty -lib -overwrite $lib
}

# design
set slang_args [list --keep-hierarchy --top $design --blackboxed-module mlse_clock_gate]
foreach block [split [string trim $::env(BLOCKS)]] {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $design

# slang names each module after its instance; give single copies their own name back
set modules [split [string trim [tee -q -s result.string select -list-mod =mlse_*]]]
foreach module $modules {
  if {[regexp {^(mlse_\w+)\$} $module -> base] && [lsearch -exact $modules $base] < 0} {
    yosys rename $module $base
    chtype -map $module $base
    lappend modules $base
  }
}
hierarchy -top $design

foreach module $keep_modules {
  if {[lsearch -exact $modules $module] < 0} {
    error "module $module to keep is not in the design"
  }
  setattr -mod -set keep_hierarchy 1 $module
}

# assertions are for simulation
chformal -remove

# clock gates to the kit ICG
techmap -map flow/clock_gate_map.v

# generic synthesis with parallel-prefix adders
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# flops keep their register names
splitnets
yosys rename -wire t:*DFF*

# mapping
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero
abc -script flow/abc.script {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# checks and reports
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat -top $design {*}$liberty_args

write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
