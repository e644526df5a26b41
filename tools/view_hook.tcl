# The router's settings for a timing view of the 1.20 GHz revision (eco/views.tcl). The rounds
# keep the slice's sign-off aim in the database (set_signoff_aim, from pnr_hook.tcl), and a view
# written under it puts the aim's factors on every data arc: the slice's revision view stated a
# minimum period of 838.7 ps on base run 34, where the slice's own revision sign-off meets
# 0.8333 ns, and 759.6 ps with the aim ended.
namespace eval pnr_hook {}
proc pnr_hook::views {level stage} {
    set_signoff_aim -off
}
