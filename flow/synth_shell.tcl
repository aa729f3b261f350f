yosys -import

set files $::env(SYNTH_FILES)
set json $::env(SYNTH_JSON)
set modules $::env(SHELL_MODULES)
set primitives [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# each shell module alone, so that nothing of the core reaches its netlist,
# with its *replica* registers kept apart as in flow/synth.tcl
foreach module $modules {
    design -reset
    read_slang -v $primitives -f $files --top $module
    hierarchy -check -top $module
    yosys proc
    memory_collect
    memory_map t:\$mem_v2 n:*replica* %i
    opt_clean
    select -set replicas w:*replica* %ci1:+\[Q\] c:* %i
    splitcells @replicas
    select -set replicas w:*replica* %ci1:+\[Q\] c:* %i
    setattr -set keep 1 @replicas
    synth_ecp5 -nowidelut -top $module
    check -assert
    design -save $module
}

design -reset
foreach module $modules {
    design -copy-from $module -as $module $module
}
tee -o [file rootname $json].stat stat
write_json $json
