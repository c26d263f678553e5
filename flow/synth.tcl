# Synthesis
yosys -import

set top    $::env(DESIGN)
set out    $::env(BUILD_DIR)
set report $out/reports

proc dont_use_args {} {
  set args {}
  foreach pattern $::env(DONT_USE) {
    lappend args -dont_use $pattern
  }
  return $args
}

# Read the kit cells and the macro as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIB)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --threads $::env(THREADS) --top $top -G NUM_CONTEXTS=$::env(NUM_CONTEXTS) \
  {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep the units apart so that every cell keeps its unit's prefix
foreach module $::env(SYNTH_KEEP) {
  setattr -mod -set keep_hierarchy 1 ${module}*
}

# Mark the cells that the RTL instantiates
setattr -set iwf_kit_cell 1 t:*_ASAP7_75t_* t:$::env(MACRO_MASTER)

# Keep registers apart until they are mapped
# opt_merge would fold a register into a twin with the same next state (the
# top bits of a FIFO's binary and Gray pointers), and the sign-off RTL check
# then finds no partner for the RTL's copy. Unused registers still go after
# dfflibmap, where the attribute is dropped again.
yosys proc
setattr -set iwf_keep_register 1 -set keep 1 t:\$dff t:\$adff t:\$dffe t:\$adffe t:\$sdff t:\$sdffe t:\$sdffce t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre

# Coarse synthesis
# These are synth's coarse steps with memory -nowiden. Widened ports turn an
# unpacked array into rows of several words (head_word became two rows of 512
# bits), and its registers would be named by row, not by element and bit.
synth -top $top -run :coarse
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean

# Fine synthesis without the stock adder map
synth -top $top -run fine:check -noabc -extra-map $::env(ADDER_EXTRA_MAP)
chformal -remove
delete t:\$print

# Gate enabled registers
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN)

# Name each register bit after its signal
splitnets -driver
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map registers
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}[dont_use_args]
setattr -unset keep a:iwf_keep_register
setattr -unset iwf_keep_register
opt

# Map logic for the core clock at the slow corner
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}[dont_use_args] \
  -constr $out/abc.constr -D $::env(SYNTH_CLOCK_PS)

# Clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(PASS_BUFFER)

# Report cells by unit before flattening
tee -q -o $report/synth_hier.txt stat -top $top {*}$liberty_args -liberty $::env(MACRO_LIB)

# Flatten, with public cell names so that each cell keeps its unit's prefix
yosys rename -enumerate -pattern _%_ t:*
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Tie the test enable of every inferred clock gate to scan_en
yosys cd $top
set gates [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL) a:iwf_kit_cell %d]
set count 0
foreach gate [split [string trim $gates] "\n"] {
  if {$gate ne ""} {
    connect -port [string range $gate [string first / $gate]+1 end] SE scan_en
    incr count
  }
}
yosys cd ..
puts "synth: $count inferred clock gates have SE on scan_en"

# Check and write
tee -q -o $report/synth_check.txt check -mapped
tee -q -o $report/synth_stat.txt stat {*}$liberty_args -liberty $::env(MACRO_LIB)
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v
