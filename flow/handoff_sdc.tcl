# ==================================================================
# handoff_sdc.tcl   Stand-alone constraints of one mode and corner
# ==================================================================

# The project's constraints run at global level, as read_sdc runs them, so
# the script keeps its own state in a namespace where they can't reach it.
namespace eval handoff {
    variable mode        $::env(MODE)
    variable corner      $::env(CORNER)
    variable project_sdc $::env(PROJECT_SDC)
    variable out         $::env(OUT_FILE)
    variable grade       $::env(SPEED_GRADE)
}

# ------------------------------------------------------------------
# Libraries, netlist and parasitics
# ------------------------------------------------------------------
# One corner to a session, as sign-off times the project's constraints.
# The port budgets' helper picks for each clock the register nearest the
# mean arrival at the corners loaded. Many registers lie within a few
# hundredths of a ps of it, yet give port slacks some ps apart, so the
# file must name the register that a one-corner session of sta picks.
# The layout tool's copy of the helper settles such near ties otherwise.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1

# ------------------------------------------------------------------
# Statements of the project file
# ------------------------------------------------------------------
namespace eval handoff {
    set file [open $project_sdc]
    variable project_text [read $file]
    close $file

    variable statements {}
    set pending ""
    foreach line [split $project_text "\n"] {
        if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend statements [list text $line]
            continue
        }
        append pending $line "\n"
        if {[info complete $pending]} {
            lappend statements [list code $pending]
            set pending ""
        }
    }
    if {$pending ne ""} {
        error "handoff_sdc: $project_sdc ends inside a command"
    }
}

# ------------------------------------------------------------------
# Recording
# ------------------------------------------------------------------
# Each statement runs as read_sdc would run it, and every constraint it
# sets is kept with its words as they reached the command, so that loops,
# procedures, variables and the helper's reference pins are resolved. A
# command counts only when the file itself or a procedure written in it
# issues it: the helper sets clocks propagated on its own.
namespace eval handoff {
    variable constraint_commands {
        set_units
        create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
        set_clock_uncertainty set_propagated_clock set_clock_sense set_sense set_clock_gating_check
        set_case_analysis set_logic_zero set_logic_one set_logic_dc
        set_driving_cell set_drive set_input_transition set_load set_fanout_load set_port_fanout_number
        set_max_transition set_max_capacitance set_min_capacitance set_max_fanout
        set_timing_derate set_operating_conditions set_wire_load_model set_wire_load_mode
        set_input_delay set_output_delay
        set_false_path set_max_delay set_min_delay set_multicycle_path group_path
        set_disable_timing set_data_check set_max_time_borrow set_min_pulse_width
        set_ideal_network set_ideal_latency set_ideal_transition set_resistance
    }
    variable query_commands {
        get_ports get_pins get_cells get_nets get_clocks get_lib_cells
        all_inputs all_outputs all_clocks all_registers
    }
    variable handle_pattern {^_[0-9a-f]+_p_([A-Za-z]+)$}
    variable recorded [dict create]
    variable queries  [dict create]
    variable busy     0
    variable statement 0
}

proc handoff::from_constraints {} {
    set caller_level [expr {[info level] - 2}]
    if {$caller_level < 1} {
        return 1
    }
    set caller [lindex [info level $caller_level] 0]
    if {[catch {uplevel #0 [list info body $caller]} body] || $body eq ""} {
        return 0
    }
    expr {[string first $body $handoff::project_text] >= 0}
}

proc handoff::holds_objects {words} {
    foreach word $words {
        foreach item $word {
            if {[regexp $handoff::handle_pattern $item]} {
                return 1
            }
        }
    }
    return 0
}

# Commands that others run inside themselves (a clock check in
# create_clock, say) are left out, so only the outermost one counts. A
# query's result is remembered with its text, so that a constraint names
# its objects the way the project file does.
proc handoff::enter_command {command operation} {
    variable busy
    if {$busy == 0 && [lindex $command 0] in $handoff::constraint_commands && [from_constraints]} {
        dict lappend handoff::recorded $handoff::statement $command
    }
    incr busy
}

proc handoff::leave_command {command code result operation} {
    variable busy
    incr busy -1
    if {$busy == 0 && [lindex $command 0] in $handoff::query_commands && $code == 0 && $result ne ""
            && [from_constraints] && ![holds_objects [lrange $command 1 end]]} {
        dict set handoff::queries $result [join [lmap word $command { sdc_list $word }]]
    }
}

# A word as SDC writes it: a list of plain names in one pair of braces
proc handoff::sdc_list {word} {
    if {[catch {llength $word} count] || $count == 0} {
        return [list $word]
    }
    set items [lrange $word 0 end]
    foreach item $items {
        if {$item eq "" || [regexp {[\s{}\\"]} $item]} {
            return [list $word]
        }
    }
    if {$count == 1} {
        return [list [lindex $items 0]]
    }
    return "{[join $items]}"
}

proc handoff::run_statements {} {
    variable statements
    variable statement
    set traced {}
    foreach name [concat $handoff::constraint_commands $handoff::query_commands] {
        if {[info commands ::$name] eq ""} {
            continue
        }
        lappend traced $name
        trace add execution ::$name enter handoff::enter_command
        trace add execution ::$name leave handoff::leave_command
    }
    set statement 0
    foreach entry $statements {
        lassign $entry kind text
        if {$kind eq "code"} {
            uplevel #0 $text
        }
        incr statement
    }
    foreach name $traced {
        trace remove execution ::$name enter handoff::enter_command
        trace remove execution ::$name leave handoff::leave_command
    }
}

# ------------------------------------------------------------------
# Clock gates held open
# ------------------------------------------------------------------
# The kit's clock gates give their rising delay CLK to GCLK in an arc
# without a condition, beside falling arcs that have one. sta takes that
# arc for the default of the others and drops it once one of their
# conditions is known to be 1, as it is with the test or enable pin held
# at 1. The registers behind the open gate are then unclocked. Such a pin
# is left free as soon as a constant reaches it, before any port budget
# picks its register, and the file frees it after the same statement.
namespace eval handoff {
    variable open_pins [dict create]
}

proc handoff::free_open_gates {args} {
    variable busy
    incr busy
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
        dict lappend handoff::open_pins $handoff::statement {*}$pins
    }
    incr busy -1
}

foreach name {set_case_analysis set_logic_one} {
    trace add execution ::$name leave handoff::free_open_gates
}
handoff::run_statements
foreach name {set_case_analysis set_logic_one} {
    trace remove execution ::$name leave handoff::free_open_gates
}
set_cmd_units -time ps
dict for {statement pins} $handoff::open_pins {
    puts "handoff_sdc: statement $statement holds [llength $pins] pins of clock gates at 1, left free"
}

# ------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------
proc handoff::object_query {objects} {
    set kinds [lsort -unique [lmap object $objects { regsub $handoff::handle_pattern $object {\1} }]]
    switch $kinds {
        Port     { set query get_ports }
        Pin      { set query get_pins }
        Instance { set query get_cells }
        Net      { set query get_nets }
        Clock    { set query get_clocks }
        default  { error "handoff_sdc: no query for objects of kind $kinds" }
    }
    set names [lmap object $objects {
        expr {$query eq "get_clocks" ? [get_name $object] : [get_full_name $object]}
    }]
    foreach name $names {
        if {[regexp {[\s{}\\"]} $name]} {
            error "handoff_sdc: $name can't stand in braces"
        }
    }
    return "\[$query [sdc_list $names]\]"
}

proc handoff::sdc_word {word} {
    if {[dict exists $handoff::queries $word]} {
        return "\[[dict get $handoff::queries $word]\]"
    }
    if {[llength $word] > 0 && [holds_objects [list $word]]} {
        return [object_query $word]
    }
    return [sdc_list $word]
}

# Arrival at a register clock pin, midway between early and late
proc handoff::pin_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "handoff_sdc: no rising arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

namespace eval handoff {
    # Reference pins of the port budgets and their clocks
    variable references [dict create]
    foreach command [concat {*}[dict values $recorded]] {
        set reference [lsearch -exact $command -reference_pin]
        set clock     [lsearch -exact $command -clock]
        if {$reference >= 0 && $clock >= 0} {
            dict set references [lindex $command [expr {$clock + 1}]] [lindex $command [expr {$reference + 1}]]
        }
    }

    set sdc [open $out w]
    puts $sdc "# =================================================================="
    puts $sdc "# [file tail $out]   Stand-alone $mode-mode constraints of $::env(DESIGN) at $corner"
    puts $sdc "# =================================================================="
    puts $sdc "# Generated by flow/handoff_sdc.tcl from $project_sdc"
    puts $sdc "# on the netlist $::env(NETLIST) and its parasitics at $corner."
    puts $sdc "# Change those, not this file."
    puts $sdc "# Written at the $grade MHz speed grade: the periods below are"
    puts $sdc "# that grade's numbers, and SPEED_GRADE no longer changes them."
    puts $sdc ""
    if {[dict size $references]} {
        puts $sdc "# Port budgets count from the clock pin of the register nearest the"
        puts $sdc "# mean clock arrival at $corner, the one that the project's constraints"
        puts $sdc "# pick with this corner alone. Arrivals are in ps, midway between early"
        puts $sdc "# and late."
        puts $sdc "#"
        puts $sdc [format "#   %-6s %8s %8s  %s" Clock Mean Pin "Reference pin"]
        dict for {clock pin} $references {
            puts $sdc [format "#   %-6s %8.2f %8.2f  %s" $clock [mean_clock_arrival $clock] \
                [pin_arrival $pin $clock] [get_full_name $pin]]
        }
        puts $sdc ""
    }

    # The project file's own banner gives way to the one above. Its other
    # comments stay in place, and each statement becomes the constraints
    # it set on this layout.
    set lines {}
    set statement 0
    set in_banner 1
    foreach entry $statements {
        lassign $entry kind text
        if {$in_banner && $kind eq "text" && [string match "#*" $text]} {
            incr statement
            continue
        }
        set in_banner 0
        if {$kind eq "text"} {
            lappend lines [string trimright $text]
        } elseif {[dict exists $recorded $statement]} {
            foreach line [split $text "\n"] {
                if {[regexp {^\s*#} $line]} {
                    lappend lines [string trim $line]
                }
            }
            foreach command [dict get $recorded $statement] {
                lappend lines [join [lmap word $command { sdc_word $word }]]
            }
        }
        if {[dict exists $open_pins $statement]} {
            lappend lines "" \
                "# OpenSTA passes no rising edge through a clock gate of the kit whose" \
                "# test or enable pin it knows to be 1, so these pins of the gates are" \
                "# left free. The gates are open, and the scan flops keep their constant." \
                [join [lmap word [list set_logic_dc [dict get $open_pins $statement]] { sdc_word $word }]]
        }
        incr statement
    }
    while {[llength $lines] && [lindex $lines end] eq ""} {
        set lines [lrange $lines 0 end-1]
    }

    # Blank lines at most one at a time, and none at the start
    set previous ""
    set started 0
    foreach line $lines {
        if {$line eq "" && ($previous eq "" || !$started)} {
            continue
        }
        puts $sdc $line
        set previous $line
        set started 1
    }
    close $sdc
    puts "handoff_sdc: wrote $out, [expr {[llength [concat {*}[dict values $recorded]]] + [dict size $open_pins]}] constraints"
}
