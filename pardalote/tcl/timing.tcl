# Timing session of the guard: one mode at one corner, driven over stdin

namespace eval pardalote {
    variable here [pwd]
    variable chains {}
    variable port_delays {}
    variable fresh ""
    variable feeding ""
    variable pin_nets [dict create]
    variable drivers [dict create]
}

# A SPEF may use | as divider where names hold a slash, so take it from the file
proc pardalote::read_parasitics {path} {
    set divider /
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match "*D_NET*" $line]} break
    }
    close $file
    sta::set_path_divider $divider
    read_spef $path
    sta::set_path_divider /
}

# A file that the timer cannot read is bad input, and the message says which
proc pardalote::input {path script} {
    if {[catch {uplevel 1 $script} message]} {
        error "input\t$path\t$message"
    }
}

proc pardalote::load {odb libs spef sdcs root} {
    suppress_message STA 1212
    foreach lib $libs {
        pardalote::input $lib { read_liberty $lib }
    }
    pardalote::input $odb { read_db $odb }
    pardalote::input $spef { pardalote::read_parasitics $spef }
    set ::clock_tree_built 1

    # A latency on a pin is a target for the tree builder. Sign-off drops it,
    # because left in it would make the clock ideal from that pin on.
    rename ::sta::set_clock_latency_cmd ::sta::pardalote_clock_latency_cmd
    proc ::sta::set_clock_latency_cmd {clock pin args} {
        if {$pin eq "NULL"} {
            ::sta::pardalote_clock_latency_cmd $clock $pin {*}$args
        }
    }

    # A load on a supply port crashes the timer, and get_ports * holds them
    foreach command {set_port_ext_pin_cap set_port_ext_wire_cap} {
        rename ::sta::$command ::sta::pardalote_$command
        proc ::sta::$command {port args} [format {
            if {[sta::port_direction $port] ni {power ground}} {
                ::sta::pardalote_%s $port {*}$args
            }
        } $command]
    }

    # Port delays by direction, port and clock, so that a port path can tell
    # a delay at the mean arrival from one with a reference pin of its own
    foreach command {set_input_delay_cmd set_output_delay_cmd} {
        rename ::sta::$command ::sta::pardalote_$command
        proc ::sta::$command {pin edge clock args} [format {
            ::pardalote::record_delay %s $pin $clock [lindex $args 1]
            ::sta::pardalote_%s $pin $edge $clock {*}$args
        } [lindex [split $command _] 1] $command]
    }

    # The judge's at_mean_arrival notes each pin that it picks in chosen. Only
    # the pick made just before a port delay command counts as feeding it,
    # because a pin that the SDC names by hand can be the same one.
    namespace eval ::clock_arrival {}
    trace add variable ::clock_arrival::chosen write ::pardalote::picked
    foreach command {set_input_delay set_output_delay} {
        trace add execution $command {enter leave} ::pardalote::delay_command
    }

    cd $root
    foreach sdc $sdcs {
        set failed [catch {uplevel #0 [list source $sdc]} message]
        if {$failed} {
            set line ?
            regexp {\(file "[^"]*" line (\d+)\)} $::errorInfo -> line
            cd $pardalote::here
            error "input\t$sdc\tline $line: $message"
        }
    }
    cd $pardalote::here
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # The SDC may have asked for arrivals, which fixes each net's reduced
    # model, so the parasitics are read once more as sign-off does.
    pardalote::read_parasitics $spef
}

proc pardalote::net_of {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        set term [$pin term]
        if {$term ne "NULL"} {
            set net [$term net]
        }
    }
    return $net
}

proc pardalote::path_nets {path} {
    set nets {}
    if {$path eq "NULL"} {
        return $nets
    }
    foreach pin [$path pins] {
        set net [pardalote::net_of $pin]
        if {$net ne "NULL"} {
            set name [get_full_name $net]
            if {[lindex $nets end] ne $name} {
                lappend nets $name
            }
        }
    }
    return $nets
}

proc pardalote::read_names {path} {
    set file [open $path]
    set names [split [read -nonewline $file] "\n"]
    close $file
    return $names
}

# By name and not by pattern, since names hold brackets
proc pardalote::find_endpoints {path} {
    set pins {}
    foreach name [pardalote::read_names $path] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "endpoint $name is not in the design"
        }
        lappend pins $pin
    }
    return $pins
}

# Every endpoint, or those in a file of names
proc pardalote::write_endpoints {path {names ""}} {
    set pins [expr {$names eq "" ? [sta::endpoints] : [pardalote::find_endpoints $names]}]
    set file [open $path w]
    foreach pin $pins {
        puts $file "[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
    }
    close $file
}

proc pardalote::write_clock_nets {path} {
    set file [open $path w]
    foreach net [sta::find_all_clk_nets] {
        puts $file [$net getName]
    }
    close $file
}

# Margins come from the timer's own limit checks, so Liberty's and the
# SDC's limits are combined exactly as sign-off combines them. Given a file
# of net names, only those nets are written.
proc pardalote::write_nets {path {names ""}} {
    variable pin_nets
    variable drivers
    set wanted [dict create]
    if {$names ne ""} {
        foreach name [pardalote::read_names $names] {
            dict set wanted $name 1
        }
    }

    # Drivers are kept for the session, as the netlist never changes in it
    if {![dict size $drivers]} {
        foreach net [get_nets *] {
            set driver [list - - -]
            foreach pin [sta::net_driver_pins $net] {
                set port [$pin liberty_port]
                if {$port eq "NULL"} {
                    set driver [list [get_full_name $pin] - -]
                } else {
                    set driver [list [get_full_name $pin] [get_name [$port cell]] [$port name]]
                }
                break
            }
            dict set drivers [get_full_name $net] $driver
        }
    }

    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_count 100000000 -digits 6
    set text [sta::redirect_string_end]

    set slew [dict create]
    set cap [dict create]
    set section ""
    foreach line [split $text "\n"] {
        if {[string match "max slew*" $line]} {
            set section slew
            continue
        }
        if {[string match "max capacitance*" $line]} {
            set section cap
            continue
        }
        # A row is a pin at the start of its line and three numbers. It is
        # read with scan, because a pattern takes seconds on a full block.
        if {$section eq "" || [scan $line {%s %s %s %s} pin limit value slack] != 4
            || ![string equal -length [string length $pin] $pin $line]
            || ![string is double -strict $limit] || ![string is double -strict $value]
            || ![string is double -strict $slack]} {
            continue
        }
        # The pins are mapped to their nets once a session, so a retime that
        # asks for a few nets passes over the other pins at once
        if {$names ne "" && [dict exists $pin_nets $pin] && ![dict exists $wanted [dict get $pin_nets $pin]]} {
            continue
        }
        if {![dict exists $pin_nets $pin]} {
            set name ""
            set found [sta::find_pin $pin]
            if {$found ne "NULL"} {
                set net [pardalote::net_of $found]
                if {$net ne "NULL"} {
                    set name [get_full_name $net]
                }
            }
            if {$name eq "" && [get_nets -quiet $pin] ne ""} {
                set name $pin
            }
            dict set pin_nets $pin $name
        }
        set name [dict get $pin_nets $pin]
        if {$name eq ""} {
            continue
        }
        if {$section eq "slew"} {
            if {![dict exists $slew $name] || $slack < [lindex [dict get $slew $name] 1]} {
                dict set slew $name [list $value $slack]
            }
        } elseif {![dict exists $cap $name] || $slack < [lindex [dict get $cap $name] 1]} {
            dict set cap $name [list $value $slack]
        }
    }

    set file [open $path w]
    dict for {name driver} $drivers {
        if {$names ne "" && ![dict exists $wanted $name]} {
            continue
        }
        lassign $driver pin cell port
        lassign [expr {[dict exists $cap $name] ? [dict get $cap $name] : {- inf}}] load load_margin
        lassign [expr {[dict exists $slew $name] ? [dict get $slew $name] : {- inf}}] transition slew_margin
        puts $file [join [list $name $pin $cell $port $load $load_margin $transition $slew_margin] "\t"]
    }
    close $file
}

# Clock nets from a net back to its clock's root, kept by clock and net. The
# chain goes on through every input of the driving cell that the clock
# reaches, so a clock mux passes it on by the input that case analysis leaves
# open, and a clock gate by its clock input.
proc pardalote::clock_chain {clock net} {
    set name [get_full_name $net]
    if {[dict exists $::pardalote::chains $clock $name]} {
        return [dict get $::pardalote::chains $clock $name]
    }
    # Held early, so a loop in the clock network ends where it closes
    dict set ::pardalote::chains $clock $name [list $name]
    set chain [list $name]
    set driver ""
    foreach other [get_pins -quiet -of_objects $net] {
        if {[$other is_driver]} {
            set driver $other
        }
    }
    if {$driver ne "" && ![$driver is_top_level_port]} {
        foreach other [get_pins -quiet -of_objects [$driver instance]] {
            if {[get_property $other direction] ne "input" || ![pardalote::reaches $clock $other]} {
                continue
            }
            set upstream [pardalote::net_of $other]
            if {$upstream eq "NULL"} {
                continue
            }
            foreach member [pardalote::clock_chain $clock $upstream] {
                if {$member ni $chain} {
                    lappend chain $member
                }
            }
        }
    }
    dict set ::pardalote::chains $clock $name $chain
    return $chain
}

proc pardalote::reaches {clock pin} {
    foreach other [get_property $pin clocks] {
        if {[get_name $other] eq $clock} {
            return 1
        }
    }
    return 0
}

# Port delays set at the mean register arrival (the judge's at_mean_arrival)
# move with the mean clock arrival of the clock's registers. Each clock net's
# share is the part of those registers whose clock path runs through it, so
# a delay added on the net moves the mean by that share of it.
proc pardalote::write_mean_shares {path} {
    set ::pardalote::chains {}
    set file [open $path w]
    set clocks {}
    if {[array exists ::clock_arrival::chosen]} {
        foreach key [array names ::clock_arrival::chosen] {
            lappend clocks [lindex [split $key ,] 0]
        }
    }
    foreach name [lsort -unique $clocks] {
        # The registers that the judge's helper averages over: the clock's
        # register pins that it reaches, macros left out
        set counts {}
        set total 0
        foreach pin [dict keys [lindex [::clock_arrival::measure $name] 1]] {
            set net [pardalote::net_of $pin]
            if {$net eq "NULL"} {
                continue
            }
            incr total
            foreach member [pardalote::clock_chain $name $net] {
                dict incr counts $member
            }
        }
        dict for {net count} $counts {
            puts $file [join [list $name $net [format %.6g [expr {double($count) / $total}]]] "\t"]
        }
    }
    close $file
}

proc pardalote::picked {array key operation} {
    set ::pardalote::fresh $key
}

proc pardalote::delay_command {command args} {
    if {[lindex $args end] eq "enter"} {
        set ::pardalote::feeding $::pardalote::fresh
        set ::pardalote::fresh ""
    } else {
        set ::pardalote::feeding ""
    }
}

# A delay is at the mean arrival when at_mean_arrival picked its clock and
# reference pin just before the command. Any other reference pin is followed
# as the port's own. One that at_mean_arrival picked at some other time is
# taken both ways, because a reused pick and a pin written by hand look the
# same from here.
proc pardalote::record_delay {direction pin clock reference} {
    set port [get_full_name $pin]
    if {$reference eq "NULL"} {
        dict set ::pardalote::port_delays $direction $port [expr {$clock eq "NULL" ? "" : [get_name $clock]}] plain 1
        return
    }
    if {![$pin is_top_level_port]} {
        error "pin $port has an $direction delay with a reference pin, which the timing guard follows on ports only"
    }
    if {$clock eq "NULL"} {
        error "port $port has an $direction delay with a reference pin but no clock, which the timing guard cannot follow"
    }
    set name [get_name $clock]
    set key $name,[get_full_name $reference]
    if {$key eq $::pardalote::feeding} {
        dict set ::pardalote::port_delays $direction $port $name mean 1
        return
    }
    if {[info exists ::clock_arrival::chosen($key)]} {
        dict set ::pardalote::port_delays $direction $port $name mean 1
    }
    dict set ::pardalote::port_delays $direction $port $name pins [get_full_name $reference] $reference
}

# What a port path carries for its port's delays on one clock: the token of
# the mean arrival, and the clock nets up to each reference pin of its own
proc pardalote::port_nets {direction port clock} {
    set nets {}
    if {$clock eq "" || ![dict exists $::pardalote::port_delays $direction $port $clock]} {
        return $nets
    }
    set delays [dict get $::pardalote::port_delays $direction $port $clock]
    if {[dict exists $delays mean]} {
        lappend nets "@mean:$clock"
    }
    if {[dict exists $delays pins]} {
        foreach reference [dict values [dict get $delays pins]] {
            set net [pardalote::net_of $reference]
            if {$net eq "NULL"} {
                continue
            }
            foreach member [pardalote::clock_chain $clock $net] {
                if {$member ni $nets} {
                    lappend nets $member
                }
            }
        }
    }
    return $nets
}

# One row a path: check, endpoint, slack, the launch clock and data nets,
# a lone |, then the capture clock nets
proc pardalote::write_path_row {file check path_end} {
    set row [list $check [get_full_name [$path_end pin]] [format %.6f [expr {[$path_end slack] * 1e9}]]]
    set clock [$path_end target_clk]
    set clock [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
    set data [pardalote::path_nets [$path_end path]]
    # A path's own pins run back through the launch clock to its port, so
    # the path end's startpoint tells a port path. It is launched by the
    # clock of the port's input delay, which need not be the capture clock.
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port]} {
        set launch [get_property $path_end startpoint_clock]
        set launch [expr {$launch in {"" NULL} ? "" : [get_name $launch]}]
        foreach net [pardalote::port_nets input [get_full_name $start] $launch] {
            if {$net ni $data} {
                lappend data $net
            }
        }
    }
    lappend row {*}$data |
    set capture [pardalote::path_nets [$path_end target_clk_path]]
    if {[[$path_end pin] is_top_level_port]} {
        foreach net [pardalote::port_nets output [get_full_name [$path_end pin]] $clock] {
            if {$net ni $capture} {
                lappend capture $net
            }
        }
    }
    lappend row {*}$capture
    puts $file [join $row "\t"]
}

# Paths to every endpoint, or to those in a file of names
proc pardalote::write_paths {path setup_bound setup_count hold_bound hold_count {names ""}} {
    set to {}
    if {$names ne ""} {
        set pins [pardalote::find_endpoints $names]
        if {![llength $pins]} {
            close [open $path w]
            return
        }
        set to [list -to $pins]
    }
    set file [open $path w]
    foreach {check bound count} [list max $setup_bound $setup_count min $hold_bound $hold_count] {
        set ends [find_timing_paths -path_delay $check {*}$to -group_path_count 100000000 \
                      -endpoint_path_count $count -unique_paths_to_endpoint -slack_max $bound]
        foreach path_end $ends {
            pardalote::write_path_row $file [expr {$check eq "max" ? "setup" : "hold"}] $path_end
        }
    }
    close $file
}

# Paths below their floor, for endpoints listed as check, pin, floor
proc pardalote::write_failing_paths {path failing per_endpoint} {
    set file [open $path w]
    foreach {check name floor} $failing {
        # By name and not by pattern, since names hold brackets
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            puts $file "missing\t$name"
            continue
        }
        set ends [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] -to $pin \
                      -group_path_count $per_endpoint -endpoint_path_count $per_endpoint \
                      -unique_paths_to_endpoint -slack_max $floor]
        foreach path_end $ends {
            pardalote::write_path_row $file $check $path_end
        }
    }
    close $file
}

proc pardalote::views {folder} {
    file mkdir $folder
    write_sdc -no_timestamp $folder/constraints.sdc
    pardalote::write_endpoints $folder/endpoints.tsv
    pardalote::write_clock_nets $folder/clock_nets.txt
    pardalote::write_nets $folder/nets.tsv
}

# A corner that is held to its slew and capacitance limits only
proc pardalote::limits {folder} {
    file mkdir $folder
    pardalote::write_nets $folder/nets.tsv
}

# What a retime reads back: the endpoints and nets named in two files, and
# at a corner held to its limits only the nets
proc pardalote::cone {folder endpoints nets} {
    file mkdir $folder
    if {$endpoints ne ""} {
        pardalote::write_endpoints $folder/endpoints.tsv $endpoints
    }
    pardalote::write_nets $folder/nets.tsv $nets
}

# The nets whose parasitics move an endpoint's slack without a cell between:
# its own net and the nets on every input of its cell, the clock among them.
# Then the net of each reference pin named in a file, and of every port.
proc pardalote::write_endpoint_nets {path references} {
    set file [open $path w]
    foreach pin [sta::endpoints] {
        set row [list endpoint [get_full_name $pin]]
        set net [pardalote::net_of $pin]
        if {$net ne "NULL"} {
            lappend row [get_full_name $net]
        }
        if {![$pin is_top_level_port]} {
            set others [[$pin instance] pin_iterator]
            while {[$others has_next]} {
                set other [$others next]
                set net [pardalote::net_of $other]
                if {[$other is_load] && $net ne "NULL"} {
                    lappend row [get_full_name $net]
                }
            }
            $others finish
        }
        puts $file [join $row "\t"]
    }
    foreach name [pardalote::read_names $references] {
        set pin [sta::find_pin $name]
        set net [expr {$pin eq "NULL" ? "NULL" : [pardalote::net_of $pin]}]
        if {$net eq "NULL"} {
            error "reference pin $name has no net"
        }
        puts $file "reference\t$name\t[get_full_name $net]"
    }
    set ports [[sta::top_instance] pin_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set net [pardalote::net_of $port]
        if {$net ne "NULL"} {
            puts $file "port\t[get_full_name $port]\t[get_full_name $net]"
        }
    }
    $ports finish
    close $file
}

# One row for each input pin of a cell and each output of that cell: the
# input's net, the cell, both pins and the output's net. Python keeps the
# pairs that Liberty gives an arc.
proc pardalote::write_stages {path} {
    set file [open $path w]
    foreach net [get_nets *] {
        set name [get_full_name $net]
        foreach pin [sta::net_load_pins $net] {
            set port [$pin liberty_port]
            if {$port eq "NULL"} {
                continue
            }
            set cell [get_name [$port cell]]
            set outputs [[$pin instance] pin_iterator]
            while {[$outputs has_next]} {
                set output [$outputs next]
                if {![$output is_driver]} {
                    continue
                }
                set driven [pardalote::net_of $output]
                if {$driven eq "NULL" || [$output liberty_port] eq "NULL"} {
                    continue
                }
                puts $file [join [list $name $cell [$port name] [[$output liberty_port] name] \
                                      [get_full_name $driven]] "\t"]
            }
            $outputs finish
        }
    }
    close $file
}

# Added capacitance: a SPEF holding only the changed nets replaces their
# parasitics and leaves every other net as it was
proc pardalote::annotate {spef folder} {
    pardalote::read_parasitics $spef
    pardalote::views $folder
}

# Slack of chosen endpoints as one net at a time takes extra load
proc pardalote::probe {trials path} {
    set file [open $path w]
    foreach {net endpoint check spef restore} $trials {
        set pin [sta::find_pin $endpoint]
        set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
        set before [get_property $pin $property]
        pardalote::read_parasitics $spef
        set after [get_property $pin $property]
        pardalote::read_parasitics $restore
        puts $file "$net\t$endpoint\t$check\t$before\t$after"
    }
    close $file
}
