# Synthesis of the flat netlist, mapped at the slow corner
yosys -import
source flow/kutno_edg/setup.tcl

set build $::env(BUILD_DIR)
set files $::env(SYNTH_FILES)
set slow_libs [dict get $corner_libs slow]
set cell_lib [lindex $slow_libs 0]

# Kit cells and the SRAM as black boxes
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $design -D SYNTHESIS --compat=vcs --ignore-assertions --threads $::env(FLOW_THREADS) {*}$files
setattr -unset init
hierarchy -check -top $design

# Generic synthesis, flattened to one level
synth -top $design -flatten -run :fine
synth -top $design -run fine:check

# Registers take the name of the net they drive, so the placement and the proofs can find them
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# Flip-flops and cells
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

setundef -zero

# ABC's area script maps for delay with area recovery. The default script leaves slower logic on
# this kit.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -liberty $cell_lib {*}$dont_use_args -constr $build/abc.constr -D $abc_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# Checks and counts
tee -o $build/reports/synth_check.txt check -assert -mapped
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v

# Cells and area without the SRAMs, and without ABC's buffers, which placement removes
package require json
proc count_cells {selection lib_args} {
  global build
  tee -q -o $build/reports/synth_count.json stat -json {*}$lib_args {*}$selection
  set file [open $build/reports/synth_count.json]
  set stat [json::json2dict [read $file]]
  close $file
  set module [lindex [dict values [dict get $stat modules]] 0]
  return [list [dict get $module num_cells] [dict get $module area]]
}
set srams [llength [tee -q -s result.string select -list t:$sram]]
lassign [count_cells [list t:* t:$sram %d] $lib_args] cells area
lassign [count_cells [list t:* t:$sram %d t:sg13g2_buf_* %d] $lib_args] logic_cells logic_area
set line [format "1_synth: %d cells and %.0f um2, without buffers %d cells and %.0f um2, %d SRAMs" \
  $cells $area $logic_cells $logic_area $srams]
set file [open $build/reports/1_synth.metrics w]
puts $file $line
close $file
