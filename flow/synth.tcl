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
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
# A flop that drives an output port keeps a cell of its own, even where the
# RTL holds an equal register elsewhere, so every output pin gets its own flop.
synth -top $design -run begin:coarse
yosys proc
flatten
opt_clean
select -set port_flops o:* %ci2 t:*dff* %i
setattr -set keep 1 @port_flops
# The reset distribution flops and the copies of the delayed engine_ready
# are equal by design, one at each destination, so that no such net crosses
# the block in one cycle. Trap control keeps its own copy of the LDS start
# pulse for the launch test: with one flop, its inverter went to the LDS
# staging and the launch test took a 500 um round trip (context_engine_cts_8,
# setup -143.2 ps).
select -set kept w:u_reset.top_rst_n w:u_reset.slice?_rst_n %u w:u_notify.ready_delayed %u w:u_state_collector.input_enable %u w:u_lds_staging.input_enable %u w:u_trap_control.lds_start w:u_trap_control.lds_started %u %u %ci1 t:*dff* %i
setattr -set keep 1 @kept
synth -top $design -flatten -noabc -run coarse:
# Flops take the names of the registers they drive, so scan, ECO and
# timing scripts can find them by RTL name.
yosys rename -wire -suffix _reg t:*DFF*
opt_clean -purge

# FLOPS
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and later swaps to SDFH.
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

# BLACK BOXES
# Their instances are written without parameters, which the layout tools
# cannot read. A hardened block is built with the same defaults.
foreach module $::env(BLACKBOXES) {
  foreach parameter $::env(BLACKBOX_PARAMETERS) {
    setparam -unset $parameter t:$module
  }
}

# NETLIST CLEANUP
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
