# Slew and capacitance repair of a routed top by its drivers alone. The router's own repair
# (repair_design) also buffers nets into and over the slices for sharper edges, which no limit
# asks for: run 24's round put 11,069 buffers into 10,831 nets that way, setup fell from
# -0.198 ns to -0.453 ns before its repair, and the round ended at -0.197 ns with its TNS
# doubled (runs, Top routing, run 24). Here each driver of a pin over a limit is sized up by
# one drive strength in its own threshold voltage; no net changes.
namespace eval closing {}

proc closing::next_size {master} {
    if {![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> function drive suffix flavor]} { return "" }
    set best ""
    set best_drive 1000
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp "^${function}x(\[0-9\]+)f?_ASAP7_75t_${flavor}\$" $name -> size]} continue
            if {$size > $drive && $size < $best_drive} {
                set best $name
                set best_drive $size
            }
        }
    }
    return $best
}

# $checks: the limits to read (-max_slew, -max_capacitance); $report: the file of violators;
# $tag: the prefix of the log lines. Returns the number of drivers sized up.
proc closing::size_limit_drivers {checks report tag} {
    report_check_types {*}$checks -violators > $report
    set handle [open $report]
    set pins {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    close $handle
    set sized 0
    set done {}
    foreach name [lsort -unique $pins] {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
        if {![llength $driver]} continue
        set inst [get_cells -of_objects $driver]
        set inst_name [get_full_name $inst]
        if {$inst_name in $done} continue
        lappend done $inst_name
        set master [get_property $inst ref_name]
        set larger [next_size $master]
        if {$larger eq ""} {
            puts "$tag: $name stays over its limit, driven by $master"
            continue
        }
        replace_cell $inst_name $larger
        incr sized
        puts "$tag: $inst_name sized from $master to $larger for $name"
    }
    return $sized
}

# The nets on which a pin still breaks a slew or load limit, by plain names (no escapes).
proc closing::limit_nets {checks report} {
    report_check_types {*}$checks -violators > $report
    set handle [open $report]
    set nets {}
    foreach line [split [read $handle] \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} continue
        foreach net [get_nets -quiet -of_objects [get_pins $pin]] {
            lappend nets [string map {\\ ""} [get_full_name $net]]
        }
    }
    close $handle
    lsort -unique $nets
}

# The router's repair held to the nets named: every other net is marked not to be touched for
# the call, so that no net outside them is buffered. Returns the number of nets held.
proc closing::repair_only {nets} {
    set nets [lsort -unique $nets]
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        if {[lsearch -exact -sorted $nets [string map {\\ ""} [$net getName]]] >= 0} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    repair_design
    foreach net $held { $net setDoNotTouch 0 }
    llength $held
}
