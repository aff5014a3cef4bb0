# Hold cells of a routed layout, each with the shortest path through it at the
# fast corner of every mode, from the flow's own extraction
source flow/load.tcl
set ::clock_tree_built 1
load_stage_modes $::env(HOLD_CELLS_ODB)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -context_depth 1

set out [open $::env(HOLD_CELLS_OUT) w]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr cells
  set pin [get_pins [$inst getName]/Y]
  set worst ""
  foreach scene {func_fast shift_fast capture_fast} {
    foreach path [find_timing_paths -path_delay min -through $pin -scenes $scene -group_path_count 1] {
      if {$worst eq "" || [$path slack] < [lindex $worst 0]} {
        set worst [list [$path slack] [regsub {_fast$} $scene ""] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
      }
    }
  }
  if {$worst eq ""} {
    puts $out [format "%s %s none - - -" [$inst getName] [[$inst getMaster] getName]]
  } else {
    lassign $worst slack mode start end
    puts $out [format "%s %s %s %.1f %s %s" [$inst getName] [[$inst getMaster] getName] $mode [expr {$slack * 1e12}] $start $end]
  }
}
close $out
puts "hold cells: $cells"
