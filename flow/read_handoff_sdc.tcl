source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc constraint_lines {text} {
  lsort -unique [lsearch -all -inline -not -regexp [split $text \n] {^#|^\s*$}]
}

# the file must stand alone: nothing sourced, and no path of the project or the tools, comments included
set sdc $::env(HANDOFF_SDC)
set text [read_text $sdc]
foreach pattern {{(?n)^\s*source\M.*$} {/opt/\S*}} {
  if {[regexp -- $pattern $text found]} {
    error "[file tail $sdc] refers to '$found'"
  }
}
set repository [file dirname [file dirname [file normalize [info script]]]]
if {[string first $repository $text] >= 0} {
  error "[file tail $sdc] refers to $repository"
}

# every constraint must survive reading on the netlist alone, so the file is read and written again
read_sdc $sdc
set again $::env(RESULTS_DIR)/handoff_readback.sdc
write_sdc -no_timestamp $again
set lines [constraint_lines $text]
set again_lines [constraint_lines [read_text $again]]
set lost [lmap line $lines {expr {$line in $again_lines ? [continue] : $line}}]
set added [lmap line $again_lines {expr {$line in $lines ? [continue] : $line}}]
if {[llength $lost] || [llength $added]} {
  error "[file tail $sdc] loses [llength $lost] and gains [llength $added] lines on reading, first: [lindex [concat $lost $added] 0]"
}
puts "[file tail $sdc]: [llength $lines] constraints read back alone at corner $::env(CORNERS), clocks [lmap clock [all_clocks] {get_name $clock}]"
