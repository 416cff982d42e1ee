set view $::env(VIEW)
set work $::env(WORK)

proc write_ports {file ports} {
  set handle [open $file w]
  foreach line [lsort $ports] {
    puts $handle $line
  }
  close $handle
}

proc read_libraries {} {
  foreach library $::env(LIBERTY) {
    read_liberty $library
  }
}

# Unannotated drivers without loads (unread macro and tile outputs, ties) carry no wire.
proc check_annotation {} {
  sta::with_output_to_variable log {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
    error "no annotation report"
  }
  set loaded {}
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $log] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] > 0} {
      lappend loaded $name
    }
  }
  puts "annotation: [llength $loaded] loaded drivers unannotated, $partial partially"
  if {[llength $loaded] > 0 || $partial > 0} {
    error "parasitics leave [llength $loaded] loaded drivers unannotated ([lrange $loaded 0 4]) and $partial in part"
  }
}

switch $view {
  netlist {
    # The top's netlist linked on the views that the manifest names, with its parasitics
    # and the constraints of one mode
    read_libraries
    read_verilog $::env(NETLIST)
    link_design falcon_sbc
    write_ports $work/ports_netlist.txt [lmap port [get_ports *] {
      format "%s %s" [get_full_name $port] [get_property $port direction]
    }]
    read_spef $::env(SPEF)
    check_annotation
    read_sdc $::env(SDC)

    # Shift holds scan_en at 1, so the functional data pins of the flops and the tiles
    # have no timing check in that mode and count as unconstrained endpoints.
    if {$::env(MODE) eq "shift"} {
      check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
    } else {
      check_setup -verbose
    }
    report_checks -path_delay max -digits 1
    report_checks -path_delay min -digits 1
    puts [format "slack: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
  }
  tile {
    read_libraries
    read_verilog $::env(NETLIST)
    link_design sbc_tile
    read_spef $::env(SPEF)
    check_annotation
    puts "tile: [llength [get_cells *]] cells"
  }
  model {
    # A parent with nothing but the block, its ports brought out under the same names, as
    # chip integration would instantiate it. The model gives the supply pins as plain
    # inputs without arcs, and they stay unconnected here.
    read_libraries
    set cell [get_lib_cells */falcon_sbc]
    set buses {}
    set scalars {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      if {$name in {VDD VSS}} continue
      if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
      } else {
        lappend scalars $name
      }
      set direction($name) [get_property $pin direction]
    }
    set declarations {}
    set connections {}
    set bits {}
    foreach name $scalars {
      if {[dict exists $buses $name]} {
        set indices [lsort -integer [dict get $buses $name]]
        lappend declarations "$direction($name) \[[lindex $indices end]:[lindex $indices 0]\] $name;"
        foreach index $indices {
          lappend bits "$name\[$index\] $direction($name)"
        }
      } else {
        lappend declarations "$direction($name) $name;"
        lappend bits "$name $direction($name)"
      }
      lappend connections ".$name\($name\)"
    }
    write_ports $work/ports_liberty_$::env(CORNER).txt $bits
    set wrapper $work/parent_$::env(CORNER).v
    set handle [open $wrapper w]
    puts $handle "module parent ([join $scalars {, }]);"
    puts $handle "  [join $declarations "\n  "]"
    puts $handle "  falcon_sbc u_block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design parent
    create_clock -name clk -period 888.8 [get_ports clk]
    create_clock -name mem_clk -period 7110.4 [get_ports mem_clk]
    create_clock -name ring_clk -period 4000.0 [get_ports ring_clk]
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name in {clk mem_clk ring_clk}} continue
      set clock [expr {[string match fill_* $name] || [string match scan_mem_* $name] ? "mem_clk"
                     : [string match ring_* $name] || [string match scan_ring_* $name] ? "ring_clk" : "clk"}]
      if {[get_property $port direction] eq "input"} {
        set_input_delay -clock $clock 0 $port
      } else {
        set_output_delay -clock $clock 0 $port
      }
    }
    report_checks -path_delay max -digits 1
    report_checks -path_delay min -digits 1
    set arcs 0
    foreach pin [get_pins u_block/*] {
      incr arcs [llength [get_timing_edges -from $pin]]
    }
    puts "model: [llength $bits] pins, $arcs timing arcs"
    if {$arcs == 0} {
      error "the model has no timing arcs"
    }
  }
}
