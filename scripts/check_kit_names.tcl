#!/usr/bin/env tclsh
# usage: check_kit_names.tcl FILE_OR_FOLDER ...
# Exits 1 when a cell or macro name of the IHP or sky130 kit stands in any of
# the files, and 2 when the kits' views can't be read.

if {![info exists ::env(PDK_ROOT)]} {
  puts "kit names: PDK_ROOT is not set"
  exit 2
}
set pdk $::env(PDK_ROOT)

# cell and macro names from the kits' own views
set libraries [list \
  $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell \
  $pdk/ihp-sg13g2/libs.ref/sg13g2_sram \
  $pdk/ihp-sg13g2/libs.ref/sg13g2_io \
  $pdk/sky130A/libs.ref/sky130_fd_sc_hd \
  $pdk/sky130A/libs.ref/sky130_sram_macros \
  $pdk/sky130A/libs.ref/sky130_fd_io]

set names [dict create]
foreach library $libraries {
  foreach view [glob -nocomplain -directory $library/lib *.lib] {
    set channel [open $view]
    set text [read $channel]
    close $channel
    foreach {line name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
      dict set names $name 1
    }
  }

  # fill, tap and decap cells have a LEF view only
  foreach view [glob -nocomplain -directory $library/lef *.lef] {
    set channel [open $view]
    set properties 0
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*PROPERTYDEFINITIONS\M} $line]} {
        set properties 1
      } elseif {[regexp {^\s*END\s+PROPERTYDEFINITIONS\M} $line]} {
        set properties 0
      } elseif {!$properties && [regexp {^\s*MACRO\s+([A-Za-z0-9_]+)\s*$} $line -> name]} {
        dict set names $name 1
      }
    }
    close $channel
  }
}

# one kit missing would let its names pass unseen
foreach prefix {sg13g2_ RM_IHPSG13_ sky130_fd_sc_hd__ sky130_sram_ sky130_fd_io__} {
  if {[llength [lsearch -all -glob [dict keys $names] $prefix*]] == 0} {
    puts "kit names: no $prefix cells found under $pdk"
    exit 2
  }
}

set files {}
foreach target $argv {
  if {[file isdirectory $target]} {
    foreach pattern {*.sv *.svh *.v *.vh} {
      lappend files {*}[glob -nocomplain -directory $target -type f $pattern]
    }
  } elseif {[file isfile $target]} {
    lappend files $target
  } else {
    puts "kit names: $target not found"
    exit 2
  }
}
if {[llength $files] == 0} {
  puts "kit names: no files to scan"
  exit 2
}

# whole identifiers only
set hits 0
foreach path [lsort $files] {
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $line] {
      if {[dict exists $names $word]} {
        puts "$path:$number: $word"
        incr hits
      }
    }
  }
  close $channel
}

puts "kit names: [llength $files] files, [dict size $names] kit names, $hits found"
exit [expr {$hits > 0}]
