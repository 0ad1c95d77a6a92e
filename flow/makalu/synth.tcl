yosys -import
source [file dirname [info script]]/setup.tcl

set rtl_files [setting RTL_FILES [lsort [glob rtl/*.sv]]]
set clk_period_ps 8695
set slow_libs [corner_libs slow]
set cell_lib [lindex $slow_libs 0]

# LIBRARIES
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}

# ELABORATION
read_slang --top $design {*}$rtl_files
hierarchy -check -top $design

# Assertions are for simulation; they leave no cells.
chformal -remove
delete t:\$check

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc
opt_clean -purge

# Name every flop after its register, bit by bit, so that equivalence and scan keep them.
splitnets
yosys rename -wire -move-to-cell t:*DFF*

# MAPPING
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# The stock script maps slow logic on this kit, so map for delay against the core period.
set abc_script [setting SYNTH_ABC_SCRIPT +strash\;dch\;map,-B,0.9\;topo\;stime,-c\;buffer,-c\;upsize,-c\;dnsize,-c]
abc -liberty $cell_lib {*}$dont_use_args -script $abc_script -D $clk_period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# COUNT
# Buffers and ties are left out of the count, as sign-off counts logic cells.
tee -q -o $build_dir/1_synth_stat.txt stat -liberty $cell_lib
set statistics [open $build_dir/1_synth_stat.txt]
set report [read $statistics]
close $statistics
set library [open $cell_lib]
set liberty [read $library]
close $library
regexp {Chip area for module '\\makalu': ([0-9.]+)} $report -> cell_area
set cells 0
set buffers 0
set buffer_area 0.0
foreach {line count cell} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+(sg13g2_\w+)$} $report] {
  if {[regexp {^sg13g2_(buf|tiehi|tielo)} $cell]} {
    regexp -start [string first "cell ($cell)" $liberty] {area : ([0-9.]+)} $liberty -> area
    incr buffers $count
    set buffer_area [expr {$buffer_area + $count * $area}]
  } else {
    incr cells $count
  }
}
puts [format "SYNTH logic_cells %d logic_area_um2 %.1f buffers_and_ties %d buffer_area_um2 %.1f" \
  $cells [expr {$cell_area - $buffer_area}] $buffers $buffer_area]
