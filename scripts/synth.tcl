# Synthesis of the whole image
yosys -import

set build $::env(BUILD)
set top $::env(TOP)
set rtl_files [split [string trim $::env(RTL_FILES)]]

# Read the ECP5 primitives' simulation models only as black boxes
set primitives [lsort [glob sim/primitives/*.sv]]
set blackboxes {}
foreach path $primitives {
  lappend blackboxes --blackboxed-module [file rootname [file tail $path]]
}

read_slang {*}$rtl_files {*}$primitives --top $top {*}$blackboxes
synth_ecp5 -top $top -nowidelut -json $build/synth/$top.json
tee -o $build/synth/stat.txt stat
