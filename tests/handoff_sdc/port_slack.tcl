# ==================================================================
# port_slack.tcl   Worst slack at every port, one mode and corner
# ==================================================================
# Run in sta. Environment: LIB_FILES, NETLIST, DESIGN, SPEF, SDC, OUT
# (prefix of the files written), and FREE_OPEN_GATES (1 or 0).

foreach name {LIB_FILES NETLIST DESIGN SPEF SDC OUT FREE_OPEN_GATES} {
    if {![info exists ::env($name)]} {
        puts "FAIL handoff_sdc: $name is not set"
        exit 1
    }
}
set out $::env(OUT)

# ------------------------------------------------------------------
# Design, libraries and parasitics
# ------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# Everything the file prints while it is read goes to a file of its own,
# where a warning fails the check. The project's constraints take their
# port budgets from the built tree.
set ::clock_tree_built 1

# OpenSTA passes no rising edge through a clock gate of the kit while its
# test or enable pin is known to be 1 (see timer_case), where the layout
# tool and sign-off clock the registers behind the open gate. For the
# project's constraints, which can't say so, a gate pin is left free as
# soon as a constant reaches it, before any port budget picks its
# reference pin. The hand-off constraints must free the same pins
# themselves, so their session runs without this.
proc free_open_gates {args} {
    set pins {}
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
        foreach name {SE ENA} {
            set pin [get_pins -of_objects $gate -filter "name == $name"]
            if {[sta::pin_sim_logic_value $pin] eq "1"} {
                lappend pins $pin
            }
        }
    }
    if {[llength $pins]} {
        set_logic_dc $pins
    }
}
if {$::env(FREE_OPEN_GATES)} {
    trace add execution set_case_analysis leave free_open_gates
    trace add execution set_logic_one leave free_open_gates
}

sta::redirect_string_begin
set status [catch {read_sdc $::env(SDC)} message]
set messages [sta::redirect_string_end]
set file [open $out.messages w]
puts -nonewline $file $messages
if {$status} {
    puts $file "Error: $message"
}
close $file
if {$status} {
    puts "FAIL handoff_sdc: $::env(SDC) does not load: $message"
    exit 1
}

set_cmd_units -time ps -capacitance fF
write_sdc -no_timestamp $out.effective.sdc

# Reference pins that the port budgets' helper picks in this session
if {[info commands at_mean_arrival] ne ""} {
    set file [open $out.references w]
    foreach clock [all_clocks] {
        set words [at_mean_arrival [get_name $clock]]
        set reference [lsearch -exact $words -reference_pin]
        if {$reference >= 0} {
            puts $file "[get_name $clock] [get_full_name [lindex $words [expr {$reference + 1}]]]"
        }
    }
    close $file
}

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------
# The slack of a port is that of its worst timed path: paths from an
# input, paths to an output, and at a clock port every path that its clock
# launches or captures. INF stands for no timed path, and a port that the
# case analysis holds has none.
suppress_msg 1010

proc worst_slack {side args} {
    set worst INF
    foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set clock_ports [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict lappend clock_ports [get_full_name $source] $clock
    }
}

set file [open $out.slack w]
foreach port [get_ports *] {
    set name      [get_full_name $port]
    set direction [get_property $port direction]
    set held      [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    set slacks    {}
    foreach side {max min} {
        if {$held ne "X"} {
            lappend slacks INF
        } elseif {[dict exists $clock_ports $name]} {
            set clocks [dict get $clock_ports $name]
            set launch  [worst_slack $side -from $clocks]
            set capture [worst_slack $side -to $clocks]
            lappend slacks [expr {$launch eq "INF" ? $capture : $capture eq "INF" ? $launch : min($launch, $capture)}]
        } elseif {$direction eq "input"} {
            lappend slacks [worst_slack $side -from $port]
        } else {
            lappend slacks [worst_slack $side -to $port]
        }
    }
    # The net of a port carries the port's name in the flat netlist
    set connected [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] > 0}]
    puts $file [join [list $name $direction $held {*}$slacks $connected] "\t"]
}
close $file
puts "port_slack: [llength [get_ports *]] ports written to $out.slack"
