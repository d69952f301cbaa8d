# Synthesis of the whole image
yosys -import

set build $::env(BUILD)
set top $::env(TOP)
set rtl_files [split [string trim $::env(RTL_FILES)]]

# Take the ECP5 primitives from the Yosys cell library, not from the simulation models
set cells [file normalize [file join [exec yosys-config --datdir] lattice cells_bb_ecp5.v]]

read_slang {*}$rtl_files -v $cells --top $top
# Keep the hierarchy so ABC9 maps one module at a time, which halves the run time
synth_ecp5 -top $top -nowidelut -noflatten -json $build/synth/$top.json
tee -o $build/synth/stat.txt stat
