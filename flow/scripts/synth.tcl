yosys -import

# The merged SCL cache of this Yosys keeps only the last Liberty file of a list.
libcache -scl -disable

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set objects $::env(OBJECTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $objects $reports

set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}

# cell libraries
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

# sources
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top $design \
  {*}$::env(SYNTH_SLANG_ARGS)]
foreach macro $::env(MACRO_MASTERS) {
  lappend slang_args --blackboxed-module $macro
}
foreach {name value} [expr {[info exists ::env(VERILOG_TOP_PARAMS)] ? $::env(VERILOG_TOP_PARAMS) : {}}] {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $design

# coarse synthesis, flat
synth -top $design -flatten -run :fine {*}$::env(SYNTH_ARGS)

# synchronizer instances for the scan stitcher
set listing [open $results/synchronizers.txt w]
foreach scope [tee -q -s result.string select -list t:\$scopeinfo] {
  lassign [split $scope /] module cell
  if { ![rtlil::has_attr $module $cell module] } {
    continue
  }
  set kind [lindex [split [rtlil::get_attr -string $module $cell module] \$] 0]
  if { $kind in {sync_bit reset_sync} } {
    puts $listing "$kind [string trimleft $cell \\]"
  }
}
close $listing

# fine synthesis
synth -top $design -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print

# enables widened to cover the reset
# A flop whose synchronous reset takes priority over its enable cannot be gated, since its reset must act in
# cycles without the enable. Its enable becomes enable or reset, so that the reset reaches it through the gate.
dfflegalize -cell {$_SDFFCE_????_} 01 {t:$_SDFFE_*}
opt

# clock gates ahead of flop mapping
# SE is tied low here and moved to test_mode by the scan swap
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# smaller groups only for the registers listed
# A small group's gate costs about as much clock power as ten free-running flops, and removing its enable
# multiplexers lowers the starting utilization, so only the listed registers are gated below the main size.
set small_groups {}
foreach pattern $::env(CLOCK_GATE_SMALL_GROUPS) {
  lappend small_groups w:$pattern
  if { [llength $small_groups] > 1 } {
    lappend small_groups %u
  }
}
if { $small_groups ne {} } {
  dffunmap -ce-only {t:$_DFFE_*} {t:$_SDFFCE_*} %u {*}$small_groups {%ci1:+[Q]} %d
  opt_clean
  clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_SMALL_MIN_FLOPS)
  # the enables of the other registers go back into their flops, which also gives them their names again
  opt_dff
}

# flop names from their registers
splitnets
yosys rename -wire
opt -purge

# flops from the first threshold voltage only
set flop_library [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0]
dfflibmap -liberty $flop_library {*}$dont_use_args
opt
setundef -zero

# logic mapping
# ABC cannot read gzipped Liberty, and reads at most two files at once, so it gets the cell libraries merged
# into one run-time file: the first library's header and every library's cells.
set header {}
set cells {}
foreach library $::env(LIB_FILES) {
  if { [file tail $library] in [lmap m $::env(MACRO_MASTERS) {string cat $m .lib}] } {
    continue
  }
  if { [file extension $library] eq ".gz" } {
    set text [exec gzip -dc $library]
  } else {
    set text [exec cat $library]
  }
  regexp -indices -lineanchor {^\s*cell\s*\(} $text first
  set body_start [lindex $first 0]
  if { $header eq {} } {
    set header [string range $text 0 [expr { $body_start - 1 }]]
  }
  append cells [string range $text $body_start [expr { [string last "\}" $text] - 1 }]] "\n"
}
set merged [open $objects/abc_cells.lib w]
puts $merged "$header$cells\}"
close $merged

set constraints [open $objects/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

set abc_script [open $objects/abc_speed.script w]
puts $abc_script "read_lib -w [join [lmap p $::env(DONT_USE_CELLS) {string cat -X " " $p}]] $objects/abc_cells.lib"
puts $abc_script "read_constr -v $objects/abc.constr"
set stock [open $::env(SCRIPTS_DIR)/abc_speed.script]
puts $abc_script [read $stock]
close $stock
close $abc_script

abc -script $objects/abc_speed.script -liberty $objects/abc_cells.lib {*}$dont_use_args \
  -D $::env(SYNTH_PERIOD_PS)

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
set liberty_args {}
foreach library $::env(LIB_FILES) {
  lappend liberty_args -liberty $library
}
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec $results/1_2_yosys.v
