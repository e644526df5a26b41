namespace eval pnr_hook {}

# Steps and reports aim at what sign-off reads, after the constraints of every stage.
proc pnr_hook::constraints {level stage} {
    set_signoff_aim
}
