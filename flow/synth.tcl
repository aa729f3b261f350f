yosys -import

set top $::env(SYNTH_TOP)
set files $::env(SYNTH_FILES)
set json $::env(SYNTH_JSON)
set overrides {}
foreach item $::env(SYNTH_PARAMS) {
    lappend overrides -G $item
}

# shell modules stay black boxes here and come in from the shared shell netlist
set shell_json [expr {[info exists ::env(SHELL_JSON)] ? $::env(SHELL_JSON) : ""}]
set shell_modules [expr {$shell_json ne "" ? $::env(SHELL_MODULES) : {}}]
foreach module $shell_modules {
    lappend overrides --blackboxed-module $module
}

# primitives come in as black boxes so that their parameters reach the netlist
set primitives [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
read_slang -v $primitives -f $files --top $top {*}$overrides
hierarchy -check -top $top

# Registers named *replica* are deliberate copies (local resets, EBR address
# fan-out) and must survive opt_merge, or each becomes one net of thousands of
# loads again. opt_merge spares a register only when it and its twin carry
# keep, so arrays of copies are mapped to registers first and every copy is
# split to single bits before keep is set.
yosys proc
memory_collect
memory_map t:\$mem_v2 n:*replica* %i
opt_clean
select -set replicas w:*replica* %ci1:+\[Q\] c:* %i
splitcells @replicas
select -set replicas w:*replica* %ci1:+\[Q\] c:* %i
setattr -set keep 1 @replicas

# read_slang puts the localparams and genvars of a black-boxed module on its
# instances as parameters, which its unparameterized box rejects, so they are
# dropped (shell modules are instantiated with their default parameters)
set scratch [file rootname $json].shell_cells
foreach module $shell_modules {
    tee -q -o $scratch dump t:$module
    set handle [open $scratch]
    set text [read $handle]
    close $handle
    foreach {line name} [regexp -all -inline -line {^\s+parameter (?:signed |real )?\\(\S+)} $text] {
        setparam -unset $name t:$module
    }
}
file delete $scratch

synth_ecp5 -nowidelut -top $top

if {$shell_json ne ""} {
    foreach module $shell_modules {
        delete =$module
    }
    read_json $shell_json
    hierarchy -check -top $top
}

check -assert
tee -o [file rootname $json].stat stat
write_json $json
