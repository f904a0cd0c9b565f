set insertion_limit 2.7
set skew_limit 0.6
set bank_skew_limit 0.2

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# insertion delay and skew on clk, registers and macros alike
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  lappend arrivals [late_arrival $pin]
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend arrivals [late_arrival [get_pins [$inst getName]/A_CLK]]
  }
}
set insertion [tcl::mathfunc::max {*}$arrivals]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "clock clk: %d sinks, insertion delay %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
  [llength $arrivals] $insertion $insertion_limit $skew $skew_limit]

# flops that capture a bank's read data, behind buffers and inverters at most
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
        if {[string match sg13g2_buf* $master]} {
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
foreach inst [[block] getInsts] {
  if {![string match u_llr_bank* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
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
  if {$worst > $bank_skew_limit} {
    incr bank_failures
  }
}

if {$insertion > $insertion_limit || $skew > $skew_limit || $bank_failures} {
  puts "clock report: a clock limit is not met"
}
