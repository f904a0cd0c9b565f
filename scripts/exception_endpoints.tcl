foreach lib [concat $::env(STDCELL_SLOW_LIB) $::env(SRAM_SLOW_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(EXCEPTION_NETLIST)
link_design lahti_bcd
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set ::clock_tree_built 1
read_sdc $::env(EXCEPTION_SDC)

# exceptions are read back from the constraints file, one whole command at a time, and their objects found
# in the loaded design
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_clock_groups set_disable_timing}
set exceptions {}
proc record {command args} {
  lappend ::exceptions [list $command $args $::statement_line]
}
set sdc_file [open $::env(EXCEPTION_SDC)]
set statement ""
set line_number 0
foreach text [split [read $sdc_file] \n] {
  incr line_number
  if {$statement eq ""} {
    set statement_line $line_number
  }
  append statement $text \n
  if {![info complete $statement]} continue
  if {[regexp {^\s*(\w+)} $statement -> command] && $command in $exception_commands} {
    uplevel #0 "record [string trim $statement]"
  }
  set statement ""
}
close $sdc_file
set mode $::env(EXCEPTION_MODE)

proc endpoints {side filters {unconstrained {}}} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay $side {*}$filters {*}$unconstrained -group_path_count 100000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set found [get_full_name [get_property $path endpoint]] 1
  }
  return $found
}

proc names {objects} {
  lmap object $objects {
    if {[catch {get_full_name $object} name] && [catch {get_name $object} name]} {
      set name $object
    }
    set name
  }
}

proc label {command arguments} {
  set words [list $command]
  foreach word $arguments {
    if {[string match -* $word] || [string is double -strict $word]} {
      lappend words $word
    } else {
      lappend words {*}[names $word]
    }
  }
  set text [join $words]
  if {[string length $text] > 110} {
    set text "[string range $text 0 106] ..."
  }
  return $text
}

proc covered {command arguments} {
  set filters {}
  set flags {}
  set value ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to - -through {
        lappend filters $word [lindex $arguments [incr index]]
      }
      -setup - -hold {
        lappend flags $word
      }
      -ignore_clock_latency - -start - -end {}
      default {
        if {[string match -* $word]} {
          error "cannot count $command with $word"
        }
        lappend value $word
      }
    }
  }

  switch -- $command {
    set_max_delay {
      return [dict size [endpoints max $filters]]
    }
    set_min_delay {
      return [dict size [endpoints min $filters]]
    }
    set_multicycle_path {
      return [dict size [endpoints [expr {"-hold" in $flags ? "min" : "max"}] $filters]]
    }
    set_false_path {
      # a false path hides its own paths, so it is lifted while they are counted, unconstrained ones too
      # because the reset pins have no clock. The timer reads the file and line of a constraint from the
      # calling frame, which must therefore be a plain command list.
      set lift [concat unset_path_exceptions $flags $filters]
      set restore [concat set_false_path $arguments]
      uplevel #0 $lift
      set found [dict create]
      if {"-hold" ni $flags} {
        set found [dict merge $found [endpoints max $filters -unconstrained]]
      }
      if {"-setup" ni $flags} {
        set found [dict merge $found [endpoints min $filters -unconstrained]]
      }
      uplevel #0 $restore
      return [dict size $found]
    }
    set_case_analysis {
      lassign $value level objects
      uplevel #0 [list unset_case_analysis $objects]
      set found [endpoints max [list -from $objects]]
      uplevel #0 [list set_case_analysis $level $objects]
      return [dict size $found]
    }
  }
  error "cannot count $command"
}

set timed [dict size [endpoints max {}]]
if {$timed == 0} {
  puts "exceptions: FAIL, no timed endpoint in mode $mode, so the search did not run"
  exit 1
}

set path_total 0
set sdc_name [file tail $::env(EXCEPTION_SDC)]
foreach exception $exceptions {
  lassign $exception command arguments line
  set count [covered $command $arguments]
  if {$command ne "set_case_analysis"} {
    incr path_total $count
  }
  puts [format "exceptions: %-5s %6d  %s:%d %s" $mode $count $sdc_name $line [label $command $arguments]]
}
puts "exceptions: $mode, [llength $exceptions] exceptions, $timed timed endpoints, $path_total endpoints under path exceptions"
