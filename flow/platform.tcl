# usage: tclsh flow/platform.tcl OUTPUT_DIR
#        tclsh flow/platform.tcl --inputs   (lists the kit files that it reads)

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh flow/platform.tcl OUTPUT_DIR | --inputs"
  exit 2
}
set flow_dir [file dirname [file normalize [info script]]]
foreach name {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts stderr "platform: $name is not set"
    exit 1
  }
}
set kit_views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_rams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech

proc fail {message} {
  puts stderr "platform: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# the text from the first match of opener to the next match of closer
proc section {text opener closer} {
  if {![regexp -indices -- $opener $text start]} {
    return ""
  }
  set first [lindex $start 1]
  if {![regexp -indices -start $first -- $closer $text end]} {
    return ""
  }
  return [string range $text $first [lindex $end 0]]
}

proc write_file {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# The SRAM views come from the kit's SRAM release. The flow's platform carries an older
# Liberty of the 1P macro whose read-data pins have a max_capacitance of 6.4e-14 pF.
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# kit file and its place in the platform
set views {}
foreach view {lef/sg13g2_tech.lef lef/sg13g2_stdcell.lef gds/sg13g2_stdcell.gds cdl/sg13g2_stdcell.cdl
              sg13g2.lyt sg13g2.lyp sg13g2.map fill.json} {
  lappend views $kit_views/$view $view
}
dict for {role corner} $corners {
  lappend views $kit_views/lib/sg13g2_stdcell_$corner.lib lib/sg13g2_stdcell_$corner.lib
  lappend libraries($role) lib/sg13g2_stdcell_$corner.lib
}
foreach macro $macros {
  foreach kind {lef gds cdl} {
    lappend views $kit_rams/$kind/$macro.$kind $kind/$macro.$kind
  }
  dict for {role corner} $macro_corners {
    lappend views $kit_rams/lib/${macro}_$corner.lib lib/${macro}_$corner.lib
    lappend libraries($role) lib/${macro}_$corner.lib
  }
}
lappend views $kit_tech/librelane/openrcx/IHP_rcx_patterns.rules rcx_patterns.rules

if {[lindex $argv 0] eq "--inputs"} {
  foreach {source target} $views {
    puts $source
  }
  exit 0
}
set output [file normalize [lindex $argv 0]]

file delete -force $output
file mkdir $output

foreach {source target} $views {
  if {![file readable $source]} {
    fail "missing kit view $source"
  }
  file mkdir [file dirname $output/$target]
  file copy -force $source $output/$target
  file attributes $output/$target -permissions 0644
}

# cell grid
set tech_lef [read_file $output/lef/sg13g2_tech.lef]
set cell_lef [read_file $output/lef/sg13g2_stdcell.lef]
set site [section $cell_lef {\nSITE\s+CoreSite\M} {\nEND\s+CoreSite\M}]
if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $site -> site_width site_height]} {
  fail "no CoreSite in the cell LEF"
}

proc layer_value {lef layer key} {
  set body [section $lef "\nLAYER\\s+$layer\\M" "\nEND\\s+$layer\\M"]
  if {$body eq ""} {
    fail "no layer $layer in the technology LEF"
  }
  if {![regexp "\\s$key\\s+(\[^;\]+);" $body -> value]} {
    fail "layer $layer has no $key"
  }
  return [string trim $value]
}

set row_pitch [layer_value $tech_lef Metal1 PITCH]
set tracks_per_row [expr {$site_height / $row_pitch}]
if {abs($tracks_per_row - round($tracks_per_row)) > 1e-6} {
  fail "site height $site_height is no multiple of the Metal1 pitch $row_pitch"
}

# tracks on the cell grid for Metal1 to Metal5, the LEF's own for the thick metals
set tracks ""
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  append tracks "make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $row_pitch\n"
}
foreach layer {TopMetal1 TopMetal2} {
  set pitch [layer_value $tech_lef $layer PITCH]
  set offset [layer_value $tech_lef $layer OFFSET]
  append tracks "make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch\n"
}
write_file $output/make_tracks.tcl $tracks

# Layer RC fitted against OpenRCX by flow/rc_fit.py on each routed level: resistance in kohm/um
# and capacitance in pF/um, per layer for the global route estimate, then one pair per micron of
# placement estimate for signal nets, which covers the routed layer mix, the vias and the
# detours. The coil group's layer values are fitted per routed micron. The top's are fitted per
# micron of each net's global-route length on the layer, which runs a quarter over the routed
# length on its Metal3 and Metal5, so that its global route estimate reads total capacitance
# within 1% instead of 12% high. The kit's own table gives Metal2 to Metal5 five times the
# extracted wire resistance and its vias a tenth of the LEF's, so it is not used. The top gets
# values of its own, because its strip's buses fill Metal5 between neighbours and run far
# longer than any coil group net.
set fitted(setRC.tcl) {
  Metal2 4.396e-04 1.404e-04
  Metal3 4.411e-04 1.604e-04
  Metal4 4.339e-04 1.501e-04
  Metal5 4.406e-04 1.356e-04
  signal 1.413e-03 1.520e-04
}
set fitted(setRC_top.tcl) {
  Metal2 5.086e-04 1.335e-04
  Metal3 3.530e-04 1.637e-04
  Metal4 4.143e-04 1.365e-04
  Metal5 3.449e-04 1.569e-04
  signal 1.267e-03 1.984e-04
}

# Clock nets, fitted on the clock nets alone by the same script on outline-1 and strip-3
# (make rc-fit): per micron of global route on each layer, and per micron of placement estimate
# for the upper levels of the tree (trunk), which the placement estimate prices by the layer
# values, and for the nets at the register clock pins (leaf), which it prices by the wire
# values. On strip-3 the clock nets read a third less capacitance per micron than the signal
# nets on Metal3 and Metal5, where the signal buses run side by side, and the upper levels of
# the tree keep the wider spacing of their non-default rule. flow/clock_parasitics.tcl reads
# the files written from these.
set clock_fitted(setRC.tcl) {
  Metal2 5.526e-04 1.567e-04
  Metal3 4.067e-04 1.221e-04
  Metal4 4.303e-04 1.132e-04
  Metal5 5.252e-04 1.344e-04
  trunk 4.478e-04 1.353e-04
  leaf 4.550e-04 1.294e-04
}
set clock_fitted(setRC_top.tcl) {
  Metal2 4.568e-04 1.514e-04
  Metal3 3.696e-04 1.078e-04
  Metal4 4.412e-04 1.528e-04
  Metal5 3.872e-04 1.003e-04
  trunk 4.526e-04 1.466e-04
  leaf 4.493e-04 1.346e-04
}

# Metal1 carries no routed signal wire, so it takes the plate, fringe and sheet values of the
# technology LEF at minimum width. Via resistance per cut comes from the technology LEF in ohm,
# which the fit reproduces within 1%.
set metal1_width [layer_value $tech_lef Metal1 WIDTH]
set metal1_area [lindex [layer_value $tech_lef Metal1 "CAPACITANCE\\s+CPERSQDIST"] 0]
set metal1_edge [layer_value $tech_lef Metal1 EDGECAPACITANCE]
set metal1_sheet [lindex [layer_value $tech_lef Metal1 "RESISTANCE\\s+RPERSQ"] 0]
set metal1_rc [list [format %.4e [expr {$metal1_sheet / $metal1_width / 1000}]] \
  [format %.4e [expr {$metal1_area * $metal1_width + 2 * $metal1_edge}]]]

# one layer RC file from layer values, a pair for each wire kind and the LEF's vias
proc write_layer_rc {path layers wires} {
  set text ""
  foreach {layer res cap} $layers {
    append text "set_layer_rc -layer $layer -resistance $res -capacitance $cap\n"
  }
  foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    set ohms [layer_value $::tech_lef $via RESISTANCE]
    append text [format "set_layer_rc -via %s -resistance %.4e\n" $via [expr {$ohms / 1000.0}]]
  }
  foreach {kind res cap} $wires {
    append text "set_wire_rc -$kind -resistance $res -capacitance $cap\n"
  }
  write_file $path $text
}

# The signal file serves every estimate of the stages. A plain estimate takes set_wire_rc -clock
# for the upper clock nets in OpenROAD's own pricing, so the trunk values stand there too.
foreach file [lsort [array names fitted]] {
  set signal [dict create]
  foreach {name res cap} $fitted($file) {
    dict set signal $name [list $res $cap]
  }
  set clock [dict create]
  foreach {name res cap} $clock_fitted($file) {
    dict set clock $name [list $res $cap]
  }
  set layers [list Metal1 {*}$metal1_rc]
  set clock_layers [list Metal1 {*}$metal1_rc]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    lappend layers $layer {*}[dict get $signal $layer]
    lappend clock_layers $layer {*}[dict get $clock $layer]
  }
  set trunk [dict get $clock trunk]
  set leaf [dict get $clock leaf]
  write_layer_rc $output/$file $layers [list signal {*}[dict get $signal signal] clock {*}$trunk]

  # On a placement the trunks are priced by the layer values, so every layer takes theirs.
  set root [file rootname $file]
  set trunk_layers {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend trunk_layers $layer {*}$trunk
  }
  write_layer_rc $output/${root}_clock_place.tcl $trunk_layers [list signal {*}$leaf clock {*}$trunk]
  write_layer_rc $output/${root}_clock_grt.tcl $clock_layers [list signal {*}$leaf clock {*}$trunk]
}

# routing layers and global-route capacity
write_file $output/fastroute.tcl [join {
  "set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
  "set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)"
  ""
} "\n"]

# IHP has no tap or end cap cells, so rows are only cut around macros
write_file $output/tapcell.tcl [join {
  "cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)"
  ""
} "\n"]

# cell lists
set liberty [read_file $output/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set library_cells [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $liberty]
set cells {}
foreach {match name} $library_cells {
  lappend cells $name
}

proc read_list {path} {
  set used {}
  set barred {}
  set number 0
  foreach line [split [read_file $path] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^([+-])\s+(\S+)\s*(.*)$} $line -> mark pattern rest]} {
      fail "$path:$number: expected '+ CELL' or '- CELL reason'"
    }
    if {[llength [lsearch -all -glob $::cells $pattern]] == 0} {
      fail "$path:$number: $pattern matches no cell of the library"
    }
    if {$mark eq "-"} {
      if {[string length $rest] < 10} {
        fail "$path:$number: $pattern is barred without a reason"
      }
      lappend barred $pattern
    } else {
      lappend used [list $pattern {*}$rest]
    }
  }
  return [list $used $barred]
}

proc names {entries} {
  set result {}
  foreach entry $entries {
    lappend result [lindex $entry 0]
  }
  return $result
}

lassign [read_list $flow_dir/cells/synthesis.txt] unused synthesis_barred
lassign [read_list $flow_dir/cells/layout.txt] unused layout_barred
lassign [read_list $flow_dir/cells/clock_tree.txt] clock_cells unused
lassign [read_list $flow_dir/cells/hold.txt] hold_cells unused
lassign [read_list $flow_dir/cells/tie.txt] tie_cells unused
lassign [read_list $flow_dir/cells/fill.txt] fill_cells unused

foreach entry $tie_cells {
  lassign $entry cell pin
  set body [section $liberty "\\scell\\s*\\(\\s*\"?$cell\"?\\s*\\)" {\n\s*cell\s*\(}]
  set body [section $body "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" {\}}]
  if {![regexp {function\s*:\s*"([01])"} $body -> level]} {
    fail "tie cell $cell has no constant output $pin"
  }
  set tie($level) "$cell $pin"
}
if {![info exists tie(0)] || ![info exists tie(1)]} {
  fail "the tie list needs one cell for 0 and one for 1"
}
foreach cell [concat [names $clock_cells] [names $hold_cells]] {
  foreach pattern $layout_barred {
    if {[string match $pattern $cell]} {
      fail "$cell is listed for the clock tree or hold repair but barred from layout"
    }
  }
}

# platform settings
set macro_lefs {}
foreach macro $macros {
  lappend macro_lefs "\$(PLATFORM_DIR)/lef/$macro.lef"
  lappend macro_gds "\$(PLATFORM_DIR)/gds/$macro.gds"
}
proc in_platform {paths} {
  set result {}
  foreach path $paths {
    lappend result "\$(PLATFORM_DIR)/$path"
  }
  return $result
}

set config [join [list \
  "export PROCESS = ihp-sg13g2" \
  "" \
  "# views" \
  "export TECH_LEF = \$(PLATFORM_DIR)/lef/sg13g2_tech.lef" \
  "export SC_LEF = \$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef" \
  "export ADDITIONAL_LEFS += [join $macro_lefs]" \
  "export SLOW_LIB_FILES = [join [in_platform $libraries(slow)]] \$(ADDITIONAL_SLOW_LIBS)" \
  "export TYP_LIB_FILES = [join [in_platform $libraries(typ)]] \$(ADDITIONAL_TYP_LIBS)" \
  "export FAST_LIB_FILES = [join [in_platform $libraries(fast)]] \$(ADDITIONAL_FAST_LIBS)" \
  "export LIB_FILES = \$(SLOW_LIB_FILES)" \
  "export GDS_FILES = \$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds [join $macro_gds] \$(ADDITIONAL_GDS)" \
  "export CDL_FILE = \$(PLATFORM_DIR)/cdl/sg13g2_stdcell.cdl" \
  "export GDS_ALLOW_EMPTY = RM_IHPSG13_\\dP_BITKIT_.*" \
  "" \
  "# cell lists" \
  "export SYNTH_DONT_USE_CELLS = [join $synthesis_barred]" \
  "export DONT_USE_CELLS = [join $layout_barred]" \
  "export CTS_BUF_LIST = [join [names $clock_cells]]" \
  "export HOLD_BUF_CELLS = [join [names $hold_cells]]" \
  "export TIEHI_CELL_AND_PORT = $tie(1)" \
  "export TIELO_CELL_AND_PORT = $tie(0)" \
  "export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1 A X" \
  "export FILL_CELLS = [join [names $fill_cells]]" \
  "" \
  "# floorplan" \
  "export PLACE_SITE = CoreSite" \
  "export MAKE_TRACKS = \$(PLATFORM_DIR)/make_tracks.tcl" \
  "export TAPCELL_TCL = \$(PLATFORM_DIR)/tapcell.tcl" \
  "export MACRO_ROWS_HALO_X ?= 0" \
  "export MACRO_ROWS_HALO_Y ?= 0" \
  "export IO_PLACER_H = Metal3" \
  "export IO_PLACER_V = Metal2" \
  "" \
  "# routing" \
  "export MIN_ROUTING_LAYER ?= Metal2" \
  "export MAX_ROUTING_LAYER ?= Metal5" \
  "export ROUTING_LAYER_ADJUSTMENT ?= 0.3" \
  "export FASTROUTE_TCL ?= \$(PLATFORM_DIR)/fastroute.tcl" \
  "" \
  "# extraction, GDS and power" \
  "export SET_RC_TCL ?= \$(PLATFORM_DIR)/setRC.tcl" \
  "# the flow's stages read the layer RC from here, and take setRC.tcl without it" \
  "export LAYER_PARASITICS_FILE = \$(SET_RC_TCL)" \
  "export RCX_RULES = \$(PLATFORM_DIR)/rcx_patterns.rules" \
  "export KLAYOUT_TECH_FILE = \$(PLATFORM_DIR)/sg13g2.lyt" \
  "export FILL_CONFIG = \$(PLATFORM_DIR)/fill.json" \
  "export PWR_NETS_VOLTAGES ?= VDD 1.2" \
  "export GND_NETS_VOLTAGES ?= VSS 0.0" \
  "export IR_DROP_LAYER ?= Metal1" \
  "" \
] "\n"]
write_file $output/config.mk $config
puts "platform: written to $output"
