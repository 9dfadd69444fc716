# Synthesis to the kit's slow-corner cells
yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $build/reports
set liberty $::env(SLOW_LIBERTY)

set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $cell
}

# RTL
read_liberty -lib $liberty
read_verilog -sv {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Register names
# Registers keep their own wires through optimization, so that each flip-flop
# is named after its register rather than after another name of its signal.
yosys proc
setattr -set keep 1 {t:$*dff*} {%co:+[Q]} w:* %i

# Equal registers kept apart
# Registers of the level's list keep their own flip-flops even where another
# register holds the same value, such as the tile's east feedthrough and its
# newest history window. A merged pair would leave the east register off the
# east edge and an RTL register without a partner in the netlist.
if {[info exists ::env(SYNTH_KEEP_REGISTERS)] && $::env(SYNTH_KEEP_REGISTERS) ne ""} {
    foreach register $::env(SYNTH_KEEP_REGISTERS) {
        setattr -set keep 1 w:$register {%ci1:+[Q]} {t:$*dff*} %i
    }
}
synth -top $design -flatten {*}$::env(SYNTH_OPTIONS) -run :fine
synth -top $design {*}$::env(SYNTH_OPTIONS) -run fine:check
opt_clean -purge

# Clock gates on shared enables
# The gate's scan enable is tied here and moved to test_mode below, since
# clockgate can only tie it.
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

yosys cd $design
foreach gate [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)] {
    connect -port [lindex [split $gate /] end] SCE test_mode
}
yosys cd

# Flip-flops named after their registers
splitnets
opt_clean
yosys rename -wire -suffix _reg t:*DFF*
setattr -unset keep w:*
opt_clean -purge

# Mapping
dfflibmap -liberty $liberty {*}$dont_use
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints

set script [open $::env(ABC_SCRIPT)]
set abc_commands [string map {" " ","} [join [split [string trim [read $script]] "\n"] ";"]]
close $script

abc -script +$abc_commands -liberty $liberty {*}$dont_use \
    -constr $build/abc.constr -D $::env(ABC_DELAY_PS)

setundef -zero
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge
check -assert

# Netlist and cell counts
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
tee -q -o $reports/synth_stat.txt stat -liberty $liberty

set cells [llength [tee -q -s result.string select -list t:*]]
set buffers [llength [tee -q -s result.string select -list t:sg13g2_buf_*]]
set ties [llength [tee -q -s result.string select -list t:sg13g2_tie*]]
set flops [llength [tee -q -s result.string select -list t:sg13g2_*df*]]
set gates [llength [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)]]

set counts [open $reports/synth_cells.txt w]
puts $counts "cells $cells"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "cells_without_buffers_and_ties [expr {$cells - $buffers - $ties}]"
puts $counts "flip_flops $flops"
puts $counts "clock_gates $gates"
close $counts
