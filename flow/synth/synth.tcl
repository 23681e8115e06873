# Yosys synthesis for both levels, with clock gates inferred on enable registers

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse pass, keeping the larger modules as hierarchy
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}[env_var_or_empty SYNTH_ARGS]
} else {
  synth -flatten -run :fine {*}[env_var_or_empty SYNTH_ARGS]
}
synth -top $::env(DESIGN_NAME) -run fine: {*}[env_var_or_empty SYNTH_ARGS]

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Adders and latches
if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)

# Clock gates
# A gate for fewer than four registers costs more area than the enable muxes it saves.
# SE is tied low here and joined to scan_en by the floorplan hook. A level may turn the
# pass off with SYNTH_CLOCK_GATES=0 and keep only the gates that its RTL instantiates.
if {![info exists ::env(SYNTH_CLOCK_GATES)] || $::env(SYNTH_CLOCK_GATES)} {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
} else {
  puts "synth: no clock gates added by synthesis (SYNTH_CLOCK_GATES=0)"
}

# Flip-flops
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# Logic
set constraints $::env(OBJECTS_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle
set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
if {$::env(ABC_AREA)} {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
}
set period [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period

# Cleanup and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
