# DESIGN
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set header $::env(VIEW_HEADER)

# The tool's own first lines are replaced by the header, so that a rebuilt view differs from the committed one
# only where the layout does.
proc replace_header {path open close} {
  global header
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  while {[regexp {^\s*(#|/\*)\s*(generated-by|libraries):} [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set file [open $path w]
  puts -nonewline $file [join [linsert $lines 0 "$open $header$close"] \n]
  close $file
}

if {$view eq "timing" || $view eq "sdc"} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}
if {$view eq "parasitics"} {
  foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(FLOW_DIR)/final.def
} else {
  read_db $::env(FLOW_DIR)/final.odb
}

# ABSTRACT
# The signal layers are closed over the whole outline. TopMetal1 holds nothing but the VDD and VSS straps, so it
# keeps its pins and loses the obstruction that the writer puts over every used layer.
if {$view eq "abstract"} {
  set lef $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set obstruction 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set dropped [expr {$layer eq "TopMetal1"}]
    }
    if {!($obstruction && $dropped)} {
      lappend kept $line
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  replace_header $lef "#" ""
  exit
}

# NETLIST
if {$view eq "netlist"} {
  write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $views/${design}_power.v
  exit
}

# PARASITICS
# OpenROAD extracts from the DEF, as sign-off does, because the router's own extraction gives other net
# capacitances with the same rules. The flow's RC settings put the wire estimate's cut resistances into the
# layout, a tenth of the technology LEF's, so the LEF's values are set again.
if {$view eq "parasitics"} {
  set tech_file [open $::env(TECH_LEF)]
  regsub -all {#[^\n]*} [read $tech_file] {} tech_text
  close $tech_file
  set layer ""
  foreach line [split $tech_text \n] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      puts "cut layer $layer: $ohms ohm"
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${design}_typical.spef
  exit
}

# CONSTRAINTS
# The SDC takes its reference pins from the clock arrivals of the extracted layout, so the parasitics are read
# first.
set corner $::env(VIEW_CORNER)
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

if {$view eq "sdc"} {
  set sdc $views/${design}_$::env(VIEW_MODE).sdc
  write_sdc -digits 4 $sdc
  replace_header $sdc "#" ""
  exit
}

# TIMING MODEL
# VIEW_SDC holds no set_driving_cell here, or the driver of the clock port would be counted into every arc.
# MODEL_SETTINGS holds the router's own settings, so that the model times every path as sign-off does.
source $::env(MODEL_SETTINGS)
set lib $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib
replace_header $lib "/*" " */"
