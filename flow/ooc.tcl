# ============================================================================
# ooc.tcl  Out-of-context synthesis of one module
# ============================================================================

yosys -import

set module    $::env(MODULE)
set file_list $::env(FILE_LIST)
set out_dir   $::env(OUT_DIR)
set datdir    [exec yosys-config --datdir]

read_slang -v $datdir/ecp5/cells_bb.v -f $file_list --top $module
synth_ecp5 -nowidelut -top $module -json $out_dir/$module.json
tee -o $out_dir/utilization.txt stat
