# ============================================================================
# synth.tcl  Whole-image synthesis for the LFE5U-85F
# ============================================================================

yosys -import

set top       $::env(TOP)
set file_list $::env(FILE_LIST)
set out_dir   $::env(OUT_DIR)
set datdir    [exec yosys-config --datdir]

# ---------------------------------------------------------------- read
read_slang --best-effort-hierarchy -v $datdir/ecp5/cells_bb.v -f $file_list --top $top

# Replicated blocks keep their own hierarchy, so that synthesis cannot merge
# the copies that are placed next to their consumers.
hierarchy -top $top
foreach module $::env(KEEP_MODULES) {
    select -assert-any "$module\$*"
    setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# ---------------------------------------------------------------- map
# Wide LUTs are left out.  On the core they saved 46 LUT4 of 69,458 but
# added 4,642 PFUMX pairs that the placer must keep in one slice.
synth_ecp5 -nowidelut -top $top -json $out_dir/$top.json

# ---------------------------------------------------------------- report
tee -o $out_dir/utilization.txt stat -top $top
check -assert
