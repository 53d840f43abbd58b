# ==================================================================
# reserve.tcl   Setup reserve by path class at SS
# ==================================================================
# Run by the timer from the repository root. Environment: LAYOUT,
# LIB_FILES, SPEF, SDC_FILES, TECH_LEF, SC_LEFS, MACRO_LEFS, CLASSES,
# REPORT, TABLE, SPEED_GRADE, RESERVE_PS, WINDOW_PS, SPARE_GATE_PS,
# RESERVE_FLOOR_PS, LISTED, JOBS.

proc fail {message} {
    puts "FAIL reserve: $message"
    exit 1
}

foreach name {LAYOUT LIB_FILES SPEF SDC_FILES TECH_LEF SC_LEFS MACRO_LEFS CLASSES REPORT TABLE SPEED_GRADE
              RESERVE_PS WINDOW_PS SPARE_GATE_PS RESERVE_FLOOR_PS LISTED JOBS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set grade      $::env(SPEED_GRADE)
set reserve    $::env(RESERVE_PS)
set window     $::env(WINDOW_PS)
set spare_gate $::env(SPARE_GATE_PS)
set floor      $::env(RESERVE_FLOOR_PS)
set_thread_count $::env(JOBS)

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

if {[catch {open $::env(CLASSES) r} channel]} {
    fail "cannot read $::env(CLASSES)"
}
set lines [split [read $channel] "\n"]
close $channel

set rules {}
set titles [dict create others others ports ports]
set patterns [dict create others {- -} ports {- -}]
set number 0
foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields name start_pattern end_pattern
    if {[llength $fields] < 4 || ![regexp {^[a-z][a-z0-9_]*$} $name]} {
        fail "$::env(CLASSES) line $number is not 'name startpoint endpoint title': $line"
    }
    if {[dict exists $titles $name]} {
        fail "$::env(CLASSES) line $number: the name $name is taken"
    }
    foreach pattern [list $start_pattern $end_pattern] {
        if {[catch {regexp -- $pattern ""} message]} {
            fail "$::env(CLASSES) line $number: $message"
        }
    }
    dict set titles $name [join [lrange $fields 3 end]]
    dict set patterns $name [list $start_pattern $end_pattern]
    lappend rules [list $name $start_pattern $end_pattern]
}
if {![llength $rules]} {
    fail "no class in $::env(CLASSES)"
}

# ------------------------------------------------------------------
# Design, libraries, parasitics and constraints
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {[string match *.def $::env(LAYOUT)]} {
    read_def $::env(LAYOUT)
} else {
    read_db $::env(LAYOUT)
}
if {[ord::get_db_block] eq "NULL"} {
    fail "no design in $::env(LAYOUT)"
}

# Cells of a module kept whole in synthesis carry a "/" in their flat names,
# which the parasitics reader takes for a level of hierarchy. Such names
# get a "." here, and the wrapper does the same to the SPEF's name map.
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    set name [$object getName]
    if {[string first / $name] >= 0} {
        $object rename [string map {/ .} $name]
    }
}
set_cmd_units -time ps -capacitance fF

# Parasitics go in ahead of the constraints, as in the flow, since the
# port budgets take their reference from the clock arrivals at the time
# the constraints are read.
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach line [split [sta::redirect_string_end] "\n"] {
    dict set unannotated [string trim $line] 1
}

# ------------------------------------------------------------------
# Setup endpoints
# ------------------------------------------------------------------
# The worst path of every endpoint, sorted by slack, so the first path
# of an endpoint is its worst. Everything is read off a path before any
# other timing query, which would free it.

proc instance_of {pin_name} {
    string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

proc drivers {end} {
    set found {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set direction [get_property $pin direction]
        if {[$pin is_top_level_port] ? $direction eq "input" : $direction eq "output"} {
            lappend found [get_full_name $pin]
        }
    }
    return $found
}

set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
    fail "no setup path found"
}

set classes [concat [lmap rule $rules { lindex $rule 0 }] others ports]
foreach class $classes {
    set endpoints($class)   0
    set under($class)       0
    set between($class)     0
    set worst_slack($class) -
    set worst_end($class)   -
}
set seen [dict create]
set recovery 0
set measured {}
set other_units [dict create]
foreach end $ends {
    set end_pin  [get_property $end endpoint]
    set end_name [get_full_name $end_pin]
    if {[string match *recovery* [$end check_role]]} {
        incr recovery
        continue
    }
    if {[dict exists $seen $end_name]} {
        continue
    }
    dict set seen $end_name 1
    set start_pin  [get_property $end startpoint]
    set start_name [get_full_name $start_pin]
    set slack      [get_property $end slack]
    if {![string is double -strict $slack]} {
        fail "no slack at $end_name"
    }

    if {[$start_pin is_top_level_port] || [$end_pin is_top_level_port]} {
        set class ports
    } else {
        set class others
        foreach rule $rules {
            lassign $rule name start_pattern end_pattern
            if {[regexp -- $start_pattern [instance_of $start_name]] &&
                [regexp -- $end_pattern [instance_of $end_name]]} {
                set class $name
                break
            }
        }
    }

    incr endpoints($class)
    if {$slack < $reserve} {
        incr under($class)
    } elseif {$slack < $window} {
        incr between($class)
    }
    set is_worst [expr {$worst_slack($class) eq "-" || $slack < $worst_slack($class)}]
    if {$is_worst || $slack < $window} {
        lappend measured {*}[drivers $end]
    }
    if {$is_worst} {
        set worst_slack($class) $slack
        set worst_end($class)   $end_name
    }
    if {$class eq "others"} {
        set units "[lindex [split [instance_of $start_name] .] 0] [lindex [split [instance_of $end_name] .] 0]"
        if {![dict exists $other_units $units]} {
            dict set other_units $units [list 0 $slack $start_name $end_name]
        }
        if {$slack < $window} {
            dict set other_units $units [lreplace [dict get $other_units $units] 0 0 \
                [expr {[lindex [dict get $other_units $units] 0] + 1}]]
        }
    }
}

set bare {}
foreach driver [lsort -unique $measured] {
    if {[dict exists $unannotated $driver]} {
        lappend bare $driver
    }
}
if {[llength $bare]} {
    fail "[llength $bare] drivers on measured paths have no parasitics, first [lindex $bare 0]"
}
set empty {}
foreach rule $rules {
    if {$endpoints([lindex $rule 0]) == 0} {
        lappend empty [lindex $rule 0]
    }
}
if {[llength $empty]} {
    fail "classes that match no register-to-register endpoint: [join $empty {, }]"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

proc signed {value} {
    if {$value eq "-"} {
        return -
    }
    format %+.1f $value
}

set short_label [expr {$grade == 900 ? "800 MHz only" : "no"}]
set report [open $::env(REPORT) w]
puts $report [format "  %-44s %10s %11s %9s  %-13s %s" Class "Under $reserve" "$reserve to $window" "Worst ps" \
    "Spare gate" "Worst endpoint"]

set worst -
set worst_class -
set short {}
set total_under 0
set total_between 0
set total_endpoints 0
foreach class $classes {
    set verdict -
    if {$worst_slack($class) ne "-"} {
        set verdict [expr {$worst_slack($class) >= $spare_gate ? "yes" : $short_label}]
    }
    puts $report [format "  %-44s %10d %11d %9s  %-13s %s" [dict get $titles $class] $under($class) \
        $between($class) [signed $worst_slack($class)] $verdict $worst_end($class)]
    if {$class eq "ports"} {
        continue
    }
    incr total_under $under($class)
    incr total_between $between($class)
    incr total_endpoints $endpoints($class)
    if {$worst_slack($class) eq "-"} {
        continue
    }
    if {$worst_slack($class) < $spare_gate} {
        lappend short $class
    }
    if {$worst eq "-" || $worst_slack($class) < $worst} {
        set worst $worst_slack($class)
        set worst_class $class
    }
}
if {$worst eq "-"} {
    fail "no register-to-register setup path found"
}
puts $report [format "  %-44s %10d %11d %9s" "register to register" $total_under $total_between [signed $worst]]
puts $report ""

set class_count [expr {[llength $classes] - 1}]
puts $report [format "  %d register-to-register endpoints in %d classes, worst %s ps at %s (%s)." \
    $total_endpoints $class_count [signed $worst] $worst_end($worst_class) [dict get $titles $worst_class]]
puts $report [format "  Classes that keep less than a spare gate (%s ps): %s." $spare_gate \
    [expr {[llength $short] ? [join [lmap class $short { dict get $titles $class }] {, }] : "none"}]]
puts $report "  Port paths ($endpoints(ports) endpoints) are counted apart. $recovery recovery checks are left out."
puts $report ""

# Others by the units at the two ends, each with its worst path, so that
# the rules can be refined.
if {[dict size $other_units]} {
    puts $report "  Others by the units at their ends, worst first:"
    puts $report [format "    %-18s %-18s %7s %9s  %s" Startpoint Endpoint "Under $window" "Worst ps" "Worst path"]
    set pairs [lsort -real -index {1 1} [lmap {units figures} $other_units { list $units $figures }]]
    foreach pair [lrange $pairs 0 [expr {$::env(LISTED) - 1}]] {
        lassign $pair units figures
        lassign $figures count slack start_name end_name
        puts $report [format "    %-18s %-18s %7d %9s  %s -> %s" {*}$units $count [signed $slack] $start_name $end_name]
    }
    if {[llength $pairs] > $::env(LISTED)} {
        puts $report "    and [expr {[llength $pairs] - $::env(LISTED)}] more unit pairs"
    }
    puts $report ""
}

# Classes, one a line, for a comparison of two layouts
set table [open $::env(TABLE) w]
puts $table "# grade $grade"
puts $table "# layout $::env(LAYOUT)"
puts $table [join {class startpoint endpoint title endpoints under between worst_ps worst_endpoint} "\t"]
foreach class $classes {
    puts $table [join [concat $class [dict get $patterns $class] [list [dict get $titles $class] $endpoints($class) \
        $under($class) $between($class) [signed $worst_slack($class)] $worst_end($class)]] "\t"]
}
puts $table [join [list register_to_register - - "register to register" $total_endpoints $total_under \
    $total_between [signed $worst] $worst_end($worst_class)] "\t"]
close $table

set status PASS
if {$floor ne "-" && $worst < $floor} {
    set status FAIL
    set low {}
    foreach class [lrange $classes 0 end-1] {
        if {$worst_slack($class) ne "-" && $worst_slack($class) < $floor} {
            lappend low "[dict get $titles $class] ([signed $worst_slack($class)])"
        }
    }
    puts $report [format "  FAIL worst register-to-register slack %s ps, under the floor of %s ps" [signed $worst] $floor]
    puts $report "  Classes under the floor: [join $low {, }]."
} elseif {$floor eq "-"} {
    puts $report "  No floor is set."
} else {
    puts $report [format "  Worst register-to-register slack %s ps, at or above the floor of %s ps" [signed $worst] $floor]
}
close $report

puts [format "RESULT grade=%s worst=%.1f class=%s endpoint=%s short=%d classes=%d window=%d status=%s" \
    $grade $worst $worst_class $worst_end($worst_class) [llength $short] $class_count [expr {$total_under + $total_between}] $status]
