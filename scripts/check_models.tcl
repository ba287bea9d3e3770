# REPORT
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc judge {ok text} {
  if {$ok} {
    say "PASS: $text"
  } else {
    say "FAIL: $text"
    incr ::failures
  }
}

proc finish {} {
  say "CHECK DONE"
  exit [expr {$::failures > 0}]
}

# Instances on a path with two or more inputs on one net, such as an AO32 with A2 and A3 tied. The
# layout tool times their inputs as switching together, which OpenSTA does not, and its models carry that.
proc tied_inputs {end} {
  set found {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    set tied {}
    foreach other [get_pins -of_objects [$pin instance] -filter "direction == input"] {
      if {[get_full_name [get_nets -quiet -of_objects $other]] eq $net} {
        lappend tied [get_property $other lib_pin_name]
      }
    }
    if {[llength $tied] > 1} {
      lappend found "[get_full_name [$pin instance]] ([join $tied /])"
    }
  }
  return [expr {[llength $found] ? [join [lsort -unique $found] ", "] : "-"}]
}

# Worst setup or hold slack of the paths from an input or to an output, with the path's two ends and its
# tied inputs, or dashes where no constrained path is found. The ports' own pin slacks can't be used,
# because an input that drives nothing reads as a violation there.
proc port_slack {port delay} {
  set side [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
  set worst ""
  foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $end]
    }
  }
  if {$worst eq ""} {
    return {- - - -}
  }
  lassign $worst slack end
  return [list [format %.4f $slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [tied_inputs $end]]
}

proc write_slacks {file} {
  set table [open $file w]
  foreach name [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    set port [get_ports $name]
    set row [list $name [get_property $port direction]]
    foreach delay {max min} {
      lappend row {*}[port_slack $port $delay]
    }
    puts $table [join $row \t]
  }
  close $table
}

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
set folder $::env(CHECK_DIR)
set process [dict get {slow SS fast FF} $corner]
set memories {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram_32x46}
read_lef $platform/lef/asap7_tech_1x_201209.lef

switch $::env(CHECK_SESSION) {
  flat {
    # LIBRARIES OF THE CORNER
    # The memories have a typical view only, which serves both corners.
    foreach vt {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach memory $memories {
      read_lef $platform/lef/$memory.lef
    }
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
      }
    }
    foreach memory $memories {
      read_liberty $platform/lib/NLDM/$memory.lib
    }

    # NETLIST AND PARASITICS
    read_verilog $views/vrf.v
    link_design vrf
    read_spef $views/vrf_$corner.spef
    say "flat vrf.v at $corner ($process), [llength [get_cells *]] instances, [llength [get_ports *]] ports"

    # CONSTRAINTS
    # The port budgets are held apart and the rest is read first. Every budget is then set twice, as
    # numbers and as written, and the numbers are set first because OpenSTA can't safely delete an input
    # delay that has a reference pin.
    set source [open $views/vrf_func.sdc]
    set text [string map [list "\\\n" " "] [read $source]]
    close $source
    set rest {}
    set budgets {}
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      if {[regexp {^set_(input|output)_delay } $line]} {
        lappend budgets $line
      } else {
        lappend rest $line
      }
    }
    set file [open $folder/constraints.sdc w]
    puts $file [join $rest \n]
    close $file
    read_sdc $folder/constraints.sdc
    say "[llength $rest] constraints and [llength $budgets] port budgets in $views/vrf_func.sdc"

    # REFERENCE ARRIVALS
    # OpenSTA takes the reference pin's late arrival for a -max budget and its early one for -min.
    set unread 0
    set numeric {}
    set arrival [dict create]
    foreach line $budgets {
      set pattern {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
      if {![regexp $pattern $line -> command delay clock side pin port] || ![string is double -strict $delay]} {
        say "unread budget: $line"
        incr unread
        continue
      }
      if {![dict exists $arrival $pin]} {
        sta::with_output_to_variable found [list report_arrival -digits 6 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $found -> early late]} {
          say "no rising arrival of $clock at $pin: [string trim $found]"
          incr unread
          continue
        }
        dict set arrival $pin [dict create clock $clock min $early max $late]
        say [format "reference pin %s of %s: early %.3f, late %.3f ps" $pin $clock $early $late]
      }
      set time [dict get $arrival $pin $side]
      set value [expr {$command eq "set_input_delay" ? $delay + $time : $delay - $time}]
      lappend numeric [format "%s %.6f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
        $command $value $clock $side $port]
    }
    judge [expr {$unread == 0 && [llength $budgets] > 0}] \
      "[llength $numeric] of [llength $budgets] port budgets turned into numbers ($unread unread)"
    if {$unread || ![llength $budgets]} {
      finish
    }
    set file [open $folder/budgets.sdc w]
    puts $file [join $numeric \n]
    close $file

    # FLAT SLACKS
    read_sdc $folder/budgets.sdc
    write_slacks $folder/flat_numeric.tsv
    say "flat slacks with numeric budgets in $folder/flat_numeric.tsv"
    foreach clock [all_clocks] {
      unset_input_delay -clock $clock [all_inputs]
      unset_output_delay -clock $clock [all_outputs]
    }

    # Both forms are set with -add_delay, so a numeric budget left behind would hide any difference.
    set left {}
    foreach command {set_input_delay set_output_delay} {
      set line [lsearch -inline $numeric $command*]
      regexp {get_ports \{([^\}]+)\}} $line -> port
      if {[lindex [port_slack [get_ports $port] max] 0] ne "-"} {
        lappend left $port
      }
    }
    judge [expr {![llength $left]}] "numeric budgets removed before the reference pins are set ([llength $left] left: $left)"
    set file [open $folder/reference_budgets.sdc w]
    puts $file [join $budgets \n]
    close $file
    read_sdc $folder/reference_budgets.sdc
    write_slacks $folder/flat_reference.tsv
    say "flat slacks with the reference pins in $folder/flat_reference.tsv"

    # TOP OF THE MODEL
    # The top's ports take the block's names and bus ranges, and each is wired to the pin of its name.
    set buses [dict create]
    set singles {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
        dict set directions $bus $direction
      } else {
        lappend singles $name
        dict set directions $name $direction
      }
    }
    set names [lsort [concat $singles [dict keys $buses]]]
    set file [open $folder/top.v w]
    puts $file "module vrf_model_top ([join $names {, }]);"
    foreach name $names {
      set range ""
      if {[dict exists $buses $name]} {
        set bits [dict get $buses $name]
        set range " \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
      }
      puts $file "  [dict get $directions $name]$range $name;"
    }
    puts $file "  vrf u_vrf ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file

    # CONSTRAINTS OF THE TOP
    # The top sees the block's ports alone, so any line that names a pin, cell or net inside it is left
    # out. Of those, only the memories' own derates are expected.
    set inside 0
    set file [open $folder/model.sdc w]
    foreach line $rest {
      if {[string match "current_design *" $line]} continue
      if {[regexp {get_(pins|cells|nets|lib_cells)} $line]} {
        if {![regexp {^set_timing_derate -cell_delay -(early|late) [0-9.]+ \[get_lib_cells \{fake(ram|regfile)_\w+/fake(ram|regfile)_\w+\}\]$} $line]} {
          say "refers inside the block: $line"
          incr inside
        }
        continue
      }
      puts $file $line
    }
    puts $file [join $numeric \n]
    close $file
    judge [expr {$inside == 0}] "constraints of the top in $folder/model.sdc, $inside lines name the block's inside"
  }

  model {
    # LIBRARIES
    # The driving cell's library is read first, so that the constraints keep its ps and fF whatever
    # units the model was written in.
    read_lef $views/vrf.lef
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${process}_nldm_220122.lib.gz
    read_liberty $::env(CHECK_MODEL)
    set model [get_lib_cells -quiet */vrf]
    if {[llength $model] != 1} {
      judge 0 "$::env(CHECK_MODEL) holds [llength $model] cells named vrf"
      finish
    }

    # TOP
    read_verilog $folder/top.v
    link_design vrf_model_top
    set unwired {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {[lsearch -exact [lmap pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {get_full_name $pin}] u_vrf/$name] < 0} {
        lappend unwired $name
      }
    }
    judge [expr {![llength $unwired]}] \
      "[llength [get_ports *]] top ports wired to the model's pins of their names ([llength $unwired] not: [lrange $unwired 0 4])"
    read_sdc $folder/model.sdc

    set file [open $folder/model_pins.tsv w]
    foreach port [get_ports *] {
      set name [get_full_name $port]
      puts $file "$name\t[format %.3f [get_property [get_lib_pins */vrf/$name] capacitance]]"
    }
    close $file

    # DERATES
    # The model's delays are nominal, so the function mode's derates in model.sdc reach them here as they
    # reach the cells in the flat timing. Its setup and hold tables already hold the derated paths, and
    # OpenSTA derates no timing check unless told to.
    write_slacks $folder/model.tsv
    say "model slacks in $folder/model.tsv"

    # For the record, the same timing with the model's delays left nominal
    foreach side {early late} {
      set_timing_derate -cell_delay -$side 1.0 $model
    }
    write_slacks $folder/model_nominal.tsv
    say "model slacks with nominal model delays in $folder/model_nominal.tsv"
  }

  default {
    error "check_models: unknown session $::env(CHECK_SESSION)"
  }
}

finish
