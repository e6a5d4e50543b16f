# Synthesis at the SS corner (0.63 V, 100 C), run as yosys -c from the project root
package require json
yosys -import

set design $::env(DESIGN)
set out_dir build/$design
source flow/lib/platform.tcl
source flow/$design/setup.tcl

# Design sources
set channel [open $::env(DESIGN_JSON)]
set manifest [json::json2dict [read $channel]]
close $channel
set include_args {}
foreach dir [dict get $manifest inc] {
    lappend include_args -I $dir
}

# Kit cells and macros as black boxes
set libraries [liberty_files SS]
foreach lib $libraries {
    read_liberty -lib -overwrite $lib
}
set black_box_args [concat {*}[lmap module $synth_black_boxes {list --blackboxed-module $module}]]

read_slang --top $design {*}$include_args {*}$black_box_args {*}[dict get $manifest files]
hierarchy -check -top $design

# A hardened block is instantiated without parameters, because its views have none
foreach module $synth_black_boxes {
    set cells [tee -q -s result.string dump t:$module]
    foreach {line parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
        setparam -unset $parameter t:$module
    }
}

# Coarse synthesis, flat, with no generic ABC pass
synth -top $design -flatten -noabc -run :fine
synth -top $design -flatten -noabc -run fine:check
opt -purge

# Registers keep the name of the RTL signal they drive, as NAME_reg[BIT]
yosys rename -wire {t:$_*DFF*}
yosys cd $design
foreach cell [tee -q -s result.string select -list {t:$_*DFF*}] {
    set name [lindex [split $cell /] end]
    if {[regexp {^\\?(.*?)(\[\d+\])?\$_\w+_$} $name -> base index]} {
        catch {yosys rename $name ${base}_reg$index}
    }
}
yosys cd ..

# Flops, all LVT. DFFHQx4 is barred because it has no scan twin.
set flop_lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set dont_use_args [concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Gates from every Vt, with no adder map
setundef -zero
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_R"
puts $channel "set_load 10"
close $channel
set liberty_args [concat {*}[lmap lib $libraries {list -liberty $lib}]]
abc -D $synth_clock_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -o $out_dir/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
