# limits may be set tighter before this file is sourced
foreach {name value} {insertion_limit 2.7 skew_limit 0.6 bank_skew_limit 0.2} {
  if {![info exists $name]} {
    set $name $value
  }
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers behind the kit clock gates, through the buffers of their branches
proc gated_registers {} {
  set registers {}
  foreach inst [[block] getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        set master [[$load_inst getMaster] getName]
        if {[string match sg13g2_buf* $master]} {
          lappend nets [[$load_inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv* $master]} {
          lappend nets [[$load_inst findITerm Y] getNet]
        } elseif {[[$load getMTerm] getName] eq "CLK"} {
          lappend registers [$load_inst getName]
        }
      }
    }
  }
  return $registers
}

# insertion delay and skew on clk, registers and macros alike
set arrivals {}
set register_pins [all_registers -clock clk -clock_pins -edge_triggered]
foreach pin $register_pins {
  lappend arrivals [late_arrival $pin]
}
set register_count [llength $arrivals]
set macro_count 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend arrivals [late_arrival [get_pins [$inst getName]/A_CLK]]
    incr macro_count
  }
}
set insertion [tcl::mathfunc::max {*}$arrivals]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "clock clk: %d sinks (%d registers, %d of them behind clock gates, and %d SRAM clock pins)" \
  [llength $arrivals] $register_count [llength [gated_registers]] $macro_count]
puts [format "clock clk: insertion delay %.3f ns max, %.3f ns mean (limit %.1f), skew %.3f ns (limit %.1f)" \
  $insertion [mean $arrivals] $insertion_limit $skew $skew_limit]

# flops that capture a bank's read data, behind buffers, delay cells and inverters at most
proc capture_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
          lappend nets [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv* $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
          lappend flops [$inst getName]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

set bank_failures 0
set bank_count 0
foreach inst [[block] getInsts] {
  if {![string match u_llr_bank* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  incr bank_count
  set macro_arrival [late_arrival [get_pins [$inst getName]/A_CLK]]
  set worst 0.0
  set worst_flop ""
  set flops [capture_flops $inst]
  foreach flop $flops {
    set gap [expr {abs([late_arrival [get_pins $flop/CLK]] - $macro_arrival)}]
    if {$gap > $worst} {
      set worst $gap
      set worst_flop $flop
    }
  }
  puts [format "bank %s: clock pin at %.3f ns, %d capture flops, worst gap %.3f ns at %s (limit %.1f)" \
    [$inst getName] $macro_arrival [llength $flops] $worst $worst_flop $bank_skew_limit]
  if {$worst > $bank_skew_limit || [llength $flops] == 0} {
    incr bank_failures
  }
}

if {$bank_count == 0} {
  puts "clock report: no LLR bank found"
  incr bank_failures
}

set clock_limits_met [expr {$insertion <= $insertion_limit && $skew <= $skew_limit && !$bank_failures}]
if {!$clock_limits_met} {
  puts "clock report: a clock limit is not met"
}
