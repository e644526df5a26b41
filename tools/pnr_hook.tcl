namespace eval pnr_hook {}

# Steps and reports aim at what sign-off reads, after the constraints of every stage of the
# slice. The top goes without: on its final stage the aim read -1.09 ns of setup slack where
# sign-off read -0.079 ns and the router's timer without it -0.108 ns, and its repairs after
# the tree had sized 46% of the top's cells to SLVT for that margin.
proc pnr_hook::constraints {level stage} {
    if {$level eq "iwc"} return
    set_signoff_aim
}
