# ---------------------------------------------------------------------------
# synth.tcl : flat synthesis of mre for ASAP7 at the slow corner
# ---------------------------------------------------------------------------

yosys -import

set build   $::env(BUILD)
set lib_dir $build/lib

# Kit views
set cell_libs [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_*.lib]]
set seq_lib   [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib]
set macro_libs [list \
  $::env(PLATFORM)/lib/NLDM/fakeram_256x128.lib \
  $::env(PLATFORM)/lib/NLDM/fakeram_256x64.lib]

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
read_slang -D SYNTHESIS --top mre --ignore-assertions \
  --blackboxed-module fakeram_256x128 --blackboxed-module fakeram_256x64 \
  {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top mre

# A register declared (* keep *) in the RTL is a deliberate copy: its flops
# are kept, so that generic synthesis does not merge equal registers.
select -set kept_registers w:* a:keep %i
setattr -set keep 1 @kept_registers %ci1:+\$dff\[Q\] t:\$*dff* %i

# Register wires are kept through generic synthesis. A register that drives
# a port or a wire of a parent module would otherwise take that name.
setattr -set keep 1 t:\$*dff* %x:+\[Q\] t:\$*dff* %d

# Generic synthesis
synth -top mre -flatten -noabc -run :fine
synth -top mre -flatten -noabc -run fine:check

# Flops named after their RTL registers
yosys rename -wire -move-to-cell t:\$_*DFF*
setattr -unset keep t:\$_*DFF* %x:+\[Q\] t:\$_*DFF* %d
opt -purge

# Flop mapping. Every flop becomes DFFHQNx1, whose scan twin SDFHx1 replaces
# it after the floorplan. Yosys would otherwise pick DFFHQx4, which has none.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# Logic mapping. ABC runs in a scratch folder, so its constraint file is
# named by an absolute path.
set constraints [file normalize $build/objects/abc.constr]
file mkdir [file dirname $constraints]
set stream [open $constraints w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_L"
puts $stream "set_load 3.898"
close $stream

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -D $::env(ABC_DELAY) -constr $constraints {*}$liberty_args {*}$dont_use_args

# Netlist cleanup
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Reports
file mkdir $build/reports
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args -liberty $seq_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

proc count {args} {
  regexp {\d+} [tee -q -s result.string select -count {*}$args] number
  return $number
}
set flops       [count t:DFFHQNx1_ASAP7_75t_L]
set other_seq   [count t:DFF* t:SDF* %u t:DHL* %u t:DLL* %u t:DFFHQNx1_ASAP7_75t_L %d]
set clock_gates [count t:ICG*]
set macros      [count t:fakeram_*]
set cells       [count t:*_ASAP7_75t_*]

# Flops per clock, followed from each clock port through the clock gates
set clock_path  {%co*:+ICGx2_ASAP7_75t_L[CLK,GCLK]:+DFFHQNx1_ASAP7_75t_L[CLK]}
set clk_flops   [count w:clk $clock_path t:DFFHQNx1_ASAP7_75t_L %i]
set apb_flops   [count w:apb_clk $clock_path t:DFFHQNx1_ASAP7_75t_L %i]

puts "SYNTH standard cells $cells  flops $flops (clk $clk_flops, apb_clk $apb_flops)  clock gates $clock_gates  macros $macros"
if {$other_seq != 0} {
  error "FLOW-ERROR synthesis left $other_seq sequential cells that are not DFFHQNx1"
}
if {$clk_flops + $apb_flops != $flops} {
  error "FLOW-ERROR [expr {$flops - $clk_flops - $apb_flops}] flops are clocked by neither clk nor apb_clk"
}

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
