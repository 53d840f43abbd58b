# ==================================================================
# trace_chains.tcl   Scan chains of a stitched netlist and their bench
# ==================================================================
# Run in openroad. Environment: SCAN_INPUT (netlist .v or layout .def),
# SCAN_TOP, TECH_LEF, SC_LEFS, MACRO_LEFS, SCAN_CHAINS, SCAN_OUT_DIR.

proc fail {message} {
    puts "FAIL scan_shift: $message"
    exit 1
}

foreach name {SCAN_INPUT SCAN_TOP TECH_LEF SC_LEFS MACRO_LEFS SCAN_CHAINS SCAN_OUT_DIR} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set input     $::env(SCAN_INPUT)
set top       $::env(SCAN_TOP)
set chains    $::env(SCAN_CHAINS)
set out_dir   $::env(SCAN_OUT_DIR)

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {[string match *.def $input]} {
    read_def $input
    write_verilog $out_dir/netlist.v
} else {
    read_verilog $input
    link_design $top
    file copy -force $input $out_dir/netlist.v
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design read from $input"
}

# ------------------------------------------------------------------
# Cell roles
# ------------------------------------------------------------------
# A scan flip-flop has SI and SE pins and captures on the rising edge of
# CLK; the kit's SDFH has only QN, so every stage inverts. Buffers and
# inverters pass the chain on, and a low-transparent latch can sit in it
# as a lockup latch without adding a shift cycle.

proc cell_role {master} {
    set name [$master getName]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
        return scan
    }
    if {[regexp {^(BUF|HB)[^_]*_ASAP7} $name]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)[^_]*_ASAP7} $name]} {
        return inverter
    }
    if {[regexp {^DLL[^_]*_ASAP7} $name]} {
        return lockup
    }
    if {[regexp {^ICG[^_]*_ASAP7} $name]} {
        return gate
    }
    return other
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# Every scan data input or scan output port reached from a net through
# buffers, inverters and lockup latches: a list of {kind object parity}.
proc reach {net parity depth} {
    set found {}
    if {$net eq "NULL" || $depth > 24} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName] $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        switch -- [cell_role [$inst getMaster]] {
            scan {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst $parity]
                }
            }
            buffer {
                lappend found {*}[reach [output_net $inst Y] $parity [expr {$depth + 1}]]
            }
            inverter {
                lappend found {*}[reach [output_net $inst Y] [expr {!$parity}] [expr {$depth + 1}]]
            }
            lockup {
                if {$pin eq "D"} {
                    lappend found {*}[reach [output_net $inst Q] $parity [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------
# Every gate must be opened by scan_en through its SE pin, or the flops
# below it hold in shift. SE is followed back through buffers and
# inverters to the port, which must drive it with its own polarity.

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc source_of {net} {
    set parity 0
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $parity]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list "undriven net [$net getName]" $parity]
        }
        set inst [$driver getInst]
        switch -- [cell_role [$inst getMaster]] {
            buffer   { set net [[$inst findITerm A] getNet] }
            inverter { set net [[$inst findITerm A] getNet]; set parity [expr {!$parity}] }
            default  { return [list "[$inst getName]/[[$driver getMTerm] getName]" $parity] }
        }
    }
    return [list "no source" $parity]
}

set gates 0
set gate_errors 0
foreach inst [$block getInsts] {
    if {[cell_role [$inst getMaster]] ne "gate"} {
        continue
    }
    incr gates
    set net [[$inst findITerm SE] getNet]
    lassign [source_of $net] source parity
    if {$source ne "scan_en" || $parity != 0} {
        set polarity [expr {$parity ? "inverted" : "direct"}]
        puts "ERROR gate [$inst getName]: SE comes from $source ($polarity), not from scan_en"
        incr gate_errors
    }
}
puts "clock gates: $gates, with SE not from scan_en $gate_errors"

# Number of clock gates between a flop's clock pin and the clock port.
set gate_depth [dict create]
proc gates_above {net} {
    global gate_depth
    if {$net eq "NULL"} {
        return 0
    }
    set name [$net getName]
    if {[dict exists $gate_depth $name]} {
        return [dict get $gate_depth $name]
    }
    set depth 0
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        switch -- [cell_role [$inst getMaster]] {
            buffer - inverter { set depth [gates_above [[$inst findITerm A] getNet]] }
            gate              { set depth [expr {[gates_above [[$inst findITerm CLK] getNet]] + 1}] }
        }
    }
    dict set gate_depth $name $depth
    return $depth
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

set lengths  {}
set parities {}
set errors   0
set chained  [dict create]
set chain_file [open $out_dir/chains.txt w]
puts $chain_file [format "%-6s %8s %7s %6s  %s" chain length parity gated "first and last flip-flop"]
set gated_total 0

for {set chain 0} {$chain < $chains} {incr chain} {
    set in_port  "scan_in\[$chain\]"
    set out_port "scan_out\[$chain\]"
    set bterm [$block findBTerm $in_port]
    if {$bterm eq "NULL"} {
        puts "ERROR chain $chain: no port $in_port"
        incr errors
        lappend lengths 0
        lappend parities 0
        continue
    }
    set net    [$bterm getNet]
    set parity 0
    set flops  {}
    set ended  0
    while {1} {
        set found [reach $net $parity 0]
        set next_flops {}
        set ports {}
        foreach item $found {
            lassign $item kind object item_parity
            if {$kind eq "flop" && ![dict exists $chained [$object getName]]} {
                lappend next_flops [list $object $item_parity]
            } elseif {$kind eq "port" && $object eq $out_port} {
                lappend ports $item_parity
            }
        }
        if {[llength $next_flops] == 1 && [llength $ports] == 0} {
            lassign [lindex $next_flops 0] flop parity
            dict set chained [$flop getName] $chain
            lappend flops $flop
            # the stage inverts through QN
            set parity [expr {!$parity}]
            set net [output_net $flop QN]
            continue
        }
        if {[llength $next_flops] == 0 && [llength $ports] == 1} {
            set parity [lindex $ports 0]
            set ended 1
            break
        }
        set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at $in_port"}]
        puts "ERROR chain $chain: [llength $next_flops] scan inputs and [llength $ports] chain outputs reached $where"
        incr errors
        break
    }
    set length [llength $flops]
    lappend lengths $length
    lappend parities $parity
    set gated 0
    foreach flop $flops {
        if {[gates_above [[$flop findITerm CLK] getNet]] > 0} {
            incr gated
        }
    }
    incr gated_total $gated
    if {$ended && $length > 0} {
        puts $chain_file [format "%-6d %8d %7d %6d  %s ... %s" $chain $length $parity $gated \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        puts [format "chain %d: %d flip-flops, parity %d, %d behind clock gates" $chain $length $parity $gated]
    } elseif {$ended} {
        puts "ERROR chain $chain: no flip-flop between $in_port and $out_port"
        incr errors
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[cell_role [$inst getMaster]] eq "scan"} {
        incr scan_flops
    }
}
set unchained [expr {$scan_flops - [dict size $chained]}]
puts $chain_file "scan flip-flops $scan_flops, in chains [dict size $chained], outside chains $unchained"
puts $chain_file "flip-flops in chains behind clock gates $gated_total, clock gates $gates, with SE not from scan_en $gate_errors"
close $chain_file
puts "scan flip-flops: $scan_flops, in chains [dict size $chained], outside chains $unchained, behind clock gates $gated_total"
if {$unchained != 0} {
    puts "ERROR $unchained scan flip-flops are in no chain"
    incr errors
}
if {$errors != 0} {
    fail "$errors chain faults in $input"
}

# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------
# Clock ports all get the shift clock, and every reset port is held
# asserted, since in scan mode the reset synchronizers read released
# whatever their ports do.

set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set index ""
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        set base $name
    }
    if {![dict exists $ports $base]} {
        dict set ports $base [list [$bterm getIoType] {}]
    }
    if {$index ne ""} {
        dict set ports $base [list [$bterm getIoType] [concat [lindex [dict get $ports $base] 1] $index]]
    }
}

set longest [tcl::mathfunc::max {*}$lengths]
set cycles  [expr {$longest + 256}]
set tb [open $out_dir/tb_scan_shift.sv w]
puts $tb "`timescale 1ns/1ps"
puts $tb "module tb_scan_shift;"
puts $tb "  localparam int CHAINS = $chains;"
puts $tb "  localparam int CYCLES = $cycles;"
puts $tb "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $tb "  localparam bit PARITY \[CHAINS\] = '{[join $parities {, }]};"
puts $tb "  logic shift_clk = 1'b0;"
puts $tb "  always #5 shift_clk = ~shift_clk;"
set connections {}
dict for {base info} $ports {
    lassign $info direction indices
    set range ""
    if {[llength $indices]} {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    if {$direction eq "INPUT"} {
        if {[string match *clk* $base]} {
            puts $tb "  wire $range$base = shift_clk;"
        } elseif {$base in {scan_en scan_mode}} {
            puts $tb "  wire $range$base = '1;"
        } elseif {[string match *rst_n* $base]} {
            puts $tb "  wire $range$base = '0;"
        } elseif {$base eq "scan_in"} {
            puts $tb "  logic $range$base = '0;"
        } else {
            puts $tb "  wire $range$base = '0;"
        }
    } else {
        puts $tb "  wire $range$base;"
    }
    lappend connections "    .$base\($base\)"
}
puts $tb "  $top dut (\n[join $connections ",\n"]\n  );"
puts $tb {
  bit pattern[CHAINS][0:CYCLES-1];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int failed = 0;

  // Pseudo-random bits behind a fixed opening of both transitions.
  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'hACE1_0000 + 32'(chain) * 32'h9E37;
      for (int k = 0; k < CYCLES; k++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][k] = (k < 8) ? 1'((8'b0011_0101 >> k) & 1) : state[0];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
  end

  // Bit k enters at the rising edge after it is driven and leaves the
  // chain LENGTH edges later.
  initial begin
    for (int k = 0; k < CYCLES; k++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (k >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][k - LENGTH[chain]] ^ PARITY[chain])) mismatches[chain]++;
        end
        scan_in[chain] = pattern[chain][k];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d parity %0d compared %0d mismatches %0d", chain, LENGTH[chain],
               PARITY[chain], compared[chain], mismatches[chain]);
      if (compared[chain] == 0 || mismatches[chain] != 0) failed++;
    end
    if (failed != 0) $display("FAIL scan_shift: %0d chains do not shift", failed);
    else $display("PASS scan_shift: %0d chains shift", CHAINS);
    $finish;
  end
endmodule}
close $tb
puts "bench written for $chains chains, $cycles shift cycles"
