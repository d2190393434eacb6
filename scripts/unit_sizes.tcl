yosys -import

set design $::env(DESIGN)
set output $::env(OUTPUT)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty -lib $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty -lib $lib
}

# ELABORATION
# The steps are those of flow/synth.tcl, except that every unit and every
# skid buffer stays a module of its own, so each is counted apart. Logic
# is then not optimized across their boundaries, which leaves this count
# a little above the flat netlist's.
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
setattr -mod -set keep_hierarchy 1 engine_* skid_buffer*

# GENERIC SYNTHESIS
synth -top $design -run begin:coarse
yosys proc
flatten
opt_clean
select -set port_flops o:* %ci2 t:*dff* %i
setattr -set keep 1 @port_flops
select -set kept engine_reset*/w:top_rst_n engine_reset*/w:slice?_rst_n %u engine_trap_control*/w:lds_start %u engine_trap_control*/w:lds_started %u %ci1 t:*dff* %i
setattr -set keep 1 @kept
synth -top $design -flatten -noabc -run coarse:
yosys rename -wire -suffix _reg t:*DFF*
opt_clean -purge

# FLOPS
dfflibmap -liberty $::env(DFF_LIB_FILE) -dont_use DFFHQx4_* -dont_use DFFLQx4_* -dont_use DFFASRHQN*
opt

# LOGIC
setundef -zero
set abc_args [list -script $::env(ABC_SCRIPT) -D $::env(CLOCK_PERIOD) -constr $::env(ABC_CONSTR)]
foreach lib $::env(LIB_FILES) {
  lappend abc_args -liberty $lib
}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args

# NETLIST CLEANUP
foreach module $::env(BLACKBOXES) {
  foreach parameter $::env(BLACKBOX_PARAMETERS) {
    setparam -unset $parameter t:$module
  }
}
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
set stat_args {}
foreach lib $::env(LIB_FILES) {
  lappend stat_args -liberty $lib
}
tee -o $output.stat.txt stat -top $design {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $output
