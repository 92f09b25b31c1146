set view $::env(VIEW)
switch -glob -- $view {
  slow - typ - fast { set corners $view }
  sdc_* { set corners {slow fast} }
  default { set corners slow }
}
source [file join [file dirname [info script]] load.tcl]
set views $build/views
file mkdir $views

switch -glob -- $view {
  abstract {
    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # The abstract blocks every layer in use over the whole die, TopMetal1 too, where the supply
    # straps are the only shapes and are pins. That obstruction would cover them, so it is taken out.
    set file [open $views/$design.lef]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set kept {}
    set inside 0
    set skip 0
    foreach line $lines {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        OBS { set inside 1 }
        LAYER { if {$inside} { set skip [expr {[lindex $words 1] eq "TopMetal1"}] } }
        END { set inside 0; set skip 0 }
      }
      if {!$skip} { lappend kept $line }
    }
    set file [open $views/$design.lef w]
    puts $file [join $kept \n]
    close $file

    # NETLISTS
    # Fill cells hold no devices and are left out of both.
    write_verilog -remove_cells {sg13g2_fill_*} $views/$design.v
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $views/${design}_pg.v
  }

  rc_* {
    # PARASITICS OF ONE RC CORNER
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $views/${design}_[string range $view 3 end].spef
  }

  sdc_* {
    # CONSTRAINTS OF ONE MODE
    # Read as the final stage reads them, so that the port budgets refer to the same register.
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    read_spef $::env(SPEF)
    set sdc $views/${design}_[string range $view 4 end].sdc
    write_sdc $sdc

    # The driving cells are written with the slow library's name, which a session at another
    # corner does not have. Without it the cell is found in whichever library is loaded.
    set file [open $sdc]
    set text [read $file]
    close $file
    regsub -all { -library \S+} $text {} text
    set file [open $sdc w]
    puts -nonewline $file $text
    close $file
  }

  default {
    # TIMING VIEW OF ONE CORNER
    # The SDC has no driving cells: the one on the clock port would otherwise be counted into
    # every arc of the view, and the chip's own drivers come on top of it.
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)
    read_spef $::env(SPEF)
    write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
  }
}
