yosys -import

set top $::env(SYNTH_TOP)
set files $::env(SYNTH_FILES)
set json $::env(SYNTH_JSON)
set overrides {}
foreach item $::env(SYNTH_PARAMS) {
    lappend overrides -G $item
}

# primitives come in as black boxes so that their parameters reach the netlist
set primitives [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
read_slang -v $primitives -f $files --top $top {*}$overrides
hierarchy -check -top $top

synth_ecp5 -nowidelut -top $top
check -assert
tee -o [file rootname $json].stat stat
write_json $json
