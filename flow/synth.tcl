# Synthesis

yosys -import
source [file join [file dirname [info script]] settings.tcl]
file mkdir $reports

# read cells and macros as black boxes
read_liberty -lib $lib_ss
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# Read the RTL, package first. Arrays stay registers: the buffer is in
# SRAM macros, and the rest is small or clocked entry by entry.
set rtl_files [split [string trim $::env(RTL_FILES)]]
read_slang -D SYNTHESIS --no-implicit-memories --top $design {*}$rtl_files
hierarchy -check -top $design

# The RTL's assertions are for simulation and have no cells.
chformal -remove

# Keep the kit cells that the RTL instantiates (SRAMs, clock gates, clock
# muxes, the divider's buffer) even where a stub leaves an output unread.
setattr -set keep 1 {t:sky130_*}

# Elaborate and flatten, keeping every state register as the RTL encodes
# it. Recoded to one-hot, u_spi4_rx.u_pack.stage_first lost its RTL names,
# and sign-off's comparison with the RTL failed on 1,025 registers behind
# it (rel12).
set synth_args [list -flatten -nofsm -top $design]
if {$synth_script eq "delay"} {
  lappend synth_args -noabc
}
synth {*}$synth_args -run :fine
synth {*}$synth_args -run fine:check
opt -purge

# Name every flop after the register bit that it holds, so that the
# equivalence and scan steps can find registers by their RTL names. A flop
# that drives an output port takes a suffix: named like the port, it made
# the port's parasitics unreadable (pin prdata[30]:14 not found).
splitnets
yosys rename -wire -suffix _reg o:* %ci1 {t:$_*DFF*} %i
yosys rename -wire -move-to-cell {t:$_*DFF*}
yosys rename -wire -move-to-cell {t:$_*SR*}

# map flops
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_ss {*}$dont_use_args
opt

# map logic
setundef -zero
set constraints $flow_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $handle "set_load 0.005"
close $handle
if {$synth_script eq "delay"} {
  abc -script [file join [file dirname [info script]] abc_delay.script] \
    -liberty $lib_ss {*}$dont_use_args -constr $constraints -D $synth_period_ps
} else {
  abc -liberty $lib_ss {*}$dont_use_args -constr $constraints -D $synth_period_ps
}

# tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf $buffer_cell A X
check -assert -mapped

# report and write
tee -o $reports/synth_stat.txt stat -liberty $lib_ss {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v

# count cells, and cells other than buffers and ties
set cells 0
set buffers 0
set handle [open $reports/synth_stat.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s+([0-9]+)\s+\S*\s+(sky130_\S+)$} $line -> count type] ||
      [regexp {^\s+([0-9]+)\s+(sky130_\S+)$} $line -> count type]} {
    incr cells $count
    if {[regexp {__(buf|clkbuf|conb)_} $type]} {
      incr buffers $count
    }
  }
}
close $handle
set handle [open $reports/synth_cells.txt w]
puts $handle "cells $cells"
puts $handle "cells_without_buffers [expr {$cells - $buffers}]"
close $handle
puts "synth: $cells cells, [expr {$cells - $buffers}] without buffers and ties"
