source flow/kf_block/corners.tcl
source flow/common/strict_log.tcl
read_db $::env(BLOCK_DIR)/8_eco.odb
set out $::env(HANDOFF_BLOCK)
foreach corner {SS FF} {
  read_spef -corner $corner $out/kf_block_$corner.spef
}

# REFERENCE REGISTERS
# The project's constraints measure the mean clock arrival with the sign-off command's helper,
# which the chip team does not have. The hand-off names instead, for each clock, the register
# whose clock pin the helper picks on this layout, nearest the mean at SS and FF.
set ::clock_tree_built 1
read_sdc_strict constraints/kf_block_func.sdc
set_propagated_clock [all_clocks]
foreach clock {clk_core clk_apb} {
  set reference($clock) [get_full_name [lindex [at_mean_arrival $clock] end]]
  set report "handoff: $clock reference $reference($clock), mean arrival"
  foreach corner {SS FF} {
    append report [format " %.1f ps at %s" [mean_clock_arrival $clock $corner] $corner]
  }
  puts $report
}

# HAND-OFF CONSTRAINTS
# Each mode's file is the committed one with the helper replaced by those references.
foreach mode {func shift} {
  set handle [open constraints/kf_block_$mode.sdc]
  set lines [split [read $handle] \n]
  close $handle
  set output {}
  set replaced 0
  foreach line $lines {
    if {[string trim $line] eq "source /opt/signoff/sdc.tcl"} {
      lappend output "# The port budgets count from the mean clock arrival at the block's registers. Each" \
        "# clock's reference is the clock pin of the register nearest that mean at SS and FF."
      incr replaced
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> name clock]} {
      if {![info exists reference($clock)]} {
        error "handoff: no reference register for $clock"
      }
      lappend output "set $name \[list -clock $clock -reference_pin \[get_pins {$reference($clock)}\]\]"
      incr replaced
    } else {
      lappend output $line
    }
  }
  set text [join $output \n]
  if {$replaced != 3 || [regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $text]} {
    error "handoff: constraints/kf_block_$mode.sdc no longer has the three helper lines that the hand-off replaces"
  }
  set handle [open $out/kf_block_$mode.sdc w]
  puts -nonewline $handle $text
  close $handle
  puts "handoff: wrote $out/kf_block_$mode.sdc"
}
