# Ebla-XMC synthesis

yosys -import

set out $::env(OUT)
file mkdir $out
set started [clock seconds]
proc progress {text} {
    puts "synth: $text ([expr {[clock seconds] - $::started}] s)"
}

# Read the design description
package require json
set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set files [dict get $design files]
set slang_args [list --top $top]
if {[dict exists $design inc]} {
    foreach folder [dict get $design inc] {
        lappend slang_args -I $folder
    }
}

# Map at the slow corner, where the clock is closed
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The memories have only a typical view, which serves as a black box here
set sram_libs [list \
    $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
    $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]

# Load cells and memories as black boxes
read_liberty -lib $cell_lib
foreach lib $sram_libs {
    read_liberty -lib $lib
}

# Elaborate with the lane count from the environment, or the RTL's own
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend slang_args -G LANES=$::env(LANES)
    progress "elaborating $top with LANES = $::env(LANES)"
} else {
    progress "elaborating $top with its default LANES"
}
read_slang --keep-hierarchy {*}$slang_args {*}$files

# Drop the immediate assertions, which are for simulation only
chformal -remove
delete t:\$print
hierarchy -check -top $top

# Check the lane count
set lanes [llength [tee -q -s result.string select -list $top/t:xmc_lane*]]
progress "$lanes lanes"
if {[info exists ::env(LANES)] && $::env(LANES) ne "" && $lanes != $::env(LANES)} {
    error "LANES = $::env(LANES) was asked for and $lanes lanes were elaborated"
}

# Keep lanes apart so that equal registers in different lanes are not merged
setattr -mod -set keep_hierarchy 1 xmc_lane*
if {[llength [tee -q -s result.string select -list-mod A:keep_hierarchy]] != $lanes} {
    error "keep_hierarchy was not set on each of the $lanes lanes"
}
flatten

# Optimize and map to generic gates
progress "coarse and fine synthesis"
synth -top $top -booth -noabc -extra-map +/choices/kogge-stone.v

# Stop on latches and on falling-edge or asynchronous flops, which the scan plan has no cell for
set unsupported {t:$_DFF_N* t:$_DFFE_N* t:$_SDFF_N* t:$_SDFFE_N* t:$_SDFFCE_N*
    t:$_DFF_P??_ t:$_DFFE_P???_ t:$_DFFSR* t:$_ALDFF* t:$_DLATCH* t:$_SR_*}
select -list {*}$unsupported
select -assert-none {*}$unsupported

# Name each flop after the register bit that it holds
opt_clean
splitnets
yosys rename -wire t:\$_*DFF*

# Map flops to dfxtp only
# Enables and resets stay as logic ahead of a dfxtp. Its scan twin sdfxtp costs
# 0.18 ns a path, while edfxtp would become sedfxtp at 0.39 ns to save about 1 um2.
progress "mapping flops"
dfflegalize -cell {$_DFF_P_} 01
dfflibmap -liberty $cell_lib -dont_use *edfxtp* -dont_use *dfxbp* -dont_use *sdf*
opt
setundef -zero

# List the cells that mapping must leave out
# Delay cells stay out of mapping only, since hold repair uses them later.
set dont_use {
    *probe* *lpflow* *clkbuf* *clkinv* *clkdlybuf* *dlygate* *dlymetal*
    *ebufn* *einv* *macro_sparecell* *diode* *decap* *fill* *conb* *tap*
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Map logic for speed
# The script maps for delay and then sizes the gates.
progress "mapping logic"
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $channel "set_load 5"
close $channel
abc -liberty $cell_lib {*}$dont_use_args -constr $constraints \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# Flatten the lanes into the top
# Wires kept for mapping lose the mark here, so that joined pairs of them merge
# and need no buffer.
setattr -unset keep w:*
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
opt_clean -purge

# Report and write the netlist
progress "writing $out/1_synth.v"
check -assert -mapped
set stat_args [list -liberty $cell_lib]
foreach lib $sram_libs {
    lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
progress "done"
