# Yosys synthesis (env: TECH_YOSYS, BLOCK_SYNTH, RTL_FILES, RTL_DIRS, SYNTH_OUT, SYNTH_HIERARCHY)

yosys -import

source $env(TECH_YOSYS)
source $env(BLOCK_SYNTH)

set top $block(top)
set out_dir $env(SYNTH_OUT)
# The hierarchical run keeps every module, for the area report by unit.
set hierarchical [expr {[info exists env(SYNTH_HIERARCHY)] && $env(SYNTH_HIERARCHY)}]
file mkdir $out_dir

# Kit cells and macros as black boxes
foreach lib $synth(blackbox_libs) {
    read_liberty -lib $lib
}

# RTL
set library_args {}
foreach dir $env(RTL_DIRS) {
    lappend library_args -y $dir
}
set hierarchy_args [expr {$hierarchical ? "--keep-hierarchy" : ""}]
read_slang {*}$env(RTL_FILES) {*}$library_args --libext .sv --top $top {*}$hierarchy_args {*}$block(slang_options)
hierarchy -check -top $top

# Generic synthesis
# Carry chains become Kogge-Stone prefix trees. The stock ripple form left
# 32-bit counters near 1,150 ps at SS, which ABC does not rebuild.
set flatten [expr {$hierarchical ? "" : "-flatten"}]
synth -top $top {*}$flatten -run :fine
synth -top $top {*}$flatten -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# Flop mapping
# Each flop takes the name of the net that it drives, so that registers keep
# their RTL names through mapping and equivalence can pair them.
splitnets
yosys rename -wire t:*DFF*
set dont_use_args {}
foreach pattern $synth(dont_use) {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $synth(dff_lib) {*}$dont_use_args
opt

# Logic mapping
set constraints [file join $out_dir abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $synth(driver)"
puts $handle "set_load $synth(load_ff)"
close $handle

set liberty_args {}
foreach lib $synth(map_libs) {
    lappend liberty_args -liberty $lib
}
# The stock script maps without restructuring, which left the checksum tree
# 200 ps over at SS. Ours balances first (&syn2, &if -g, &synch2).
set abc_script [file join [file dirname [info script]] abc.script]
abc -script $abc_script -D $block(clock_period_ps) -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Ties and assign buffers
hilomap -singleton -hicell {*}$synth(tie_hi) -locell {*}$synth(tie_lo)
insbuf -buf {*}$synth(buffer)
opt_clean -purge

# Mapping checks
# An asynchronous or Q-output flop has no scan twin, so dfflibmap leaves it
# unmapped instead, and the first assertion stops the run there.
check
select -assert-none {t:$*}
select -assert-none t:DFFHQx4* t:DFFLQx4* t:DFFASRHQN*

# Netlist and statistics
write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir $top.v]
# An ECO patch is read back into the layout from its JSON netlist.
if {[info exists ::env(SYNTH_JSON)] && $::env(SYNTH_JSON)} {
  write_json [file join $out_dir $top.json]
}

set stat_args {}
foreach lib [concat $synth(map_libs) $synth(macro_libs)] {
    lappend stat_args -liberty $lib
}
tee -q -o [file join $out_dir stat.json] stat -json -top $top {*}$stat_args
select -set unbuffered t:* t:BUF* t:HB* t:TIE* %u %u %d
tee -q -o [file join $out_dir stat_logic.json] stat -json -top $top {*}$stat_args @unbuffered
tee -o [file join $out_dir stat.txt] stat -top $top {*}$stat_args
