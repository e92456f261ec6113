set started [clock seconds]

# every input must be there before the session spends time on the libraries
set wires [expr {$::env(SLOW_SPEF) eq "" && $::env(FAST_SPEF) eq "" ? "extracted" : "spef"}]
set inputs {LAYOUT_ODB SDC_FILE WRAPPERS_FILE}
if {$wires eq "spef"} {
  lappend inputs SLOW_SPEF FAST_SPEF
} else {
  lappend inputs EXTRACTION_RULES
}
foreach variable $inputs {
  if {![file readable $::env($variable)]} {
    error "$variable '$::env($variable)' cannot be read"
  }
}

# libraries, layout and wires, every mode at both corners with the trees propagated, as the flow's final stage
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  if {$lib ni $::env(LIB_FILES)} {
    read_liberty $lib
  }
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set design [$block getName]

# hold buffers, which the repair names hold<N>
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
    lappend buffers [list $number [$inst getName]]
  }
}
set buffers [lmap entry [lsort -integer -index 0 $buffers] {lindex $entry 1}]
if {![llength $buffers]} {
  error "$design holds no instance named hold<N>"
}

set corners {SS FF}
set corner_libs [dict create SS $::env(LIB_FILES) FF $::env(FAST_LIB_FILES)]
if {$wires eq "spef"} {
  read_spef -name SS $::env(SLOW_SPEF)
  read_spef -name FF $::env(FAST_SPEF)
}
if {$wires eq "extracted"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set ::clock_tree_built 1
if {[info exists ::env(SIGNOFF_MODE)]} {
  unset ::env(SIGNOFF_MODE)
}
# each scene reads the constraints with its own corner, as the partition's shift window differs by corner
foreach mode $::env(MODES) {
  foreach corner $corners {
    set scene ${mode}_$corner
    set_mode $scene
    set spef [expr {$wires eq "spef" ? [list -spef $corner] : {}}]
    define_scene $scene -mode $scene -liberty [dict get $corner_libs $corner] {*}$spef
    set ::env(MODE) $mode
    set ::env(CORNER) $corner
    read_sdc -mode $scene $::env(SDC_FILE)
  }
}
if {$wires eq "extracted"} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
}
set scenes [lmap scene [sta::scenes] {$scene name}]
puts "loaded $design with $wires wires, scenes $scenes, [expr {[clock seconds] - $started}] s"

# a driver with loads and no parasitics means that the wires do not belong to this layout
set unannotated 0
set_mode [lindex $::env(MODES) 0]_[lindex $corners 0]
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    if {[incr unannotated] <= 20} {
      puts "unannotated $name"
    }
  }
}
if {$unannotated} {
  error "$unannotated drivers with loads have no parasitics"
}

# macros and partitions of this level; the database escapes the brackets of instance names, the timer does not
set blocks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict set blocks [regsub -all {\\(.)} [$inst getName] {\1}] [expr {$master in $::env(PARTITIONS) ? "partition" : "macro"}]
  }
}
dict for {name kind} $blocks {
  if {![llength [get_cells -quiet $name]]} {
    error "block $name of the database is unknown to the timer"
  }
}
puts "[llength $buffers] hold buffers, [dict size $blocks] blocks"

# synchronizer wrappers kept by synthesis; a stale list would class nothing, so each entry must hold cells
set wrappers {}
set file [open $::env(WRAPPERS_FILE)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {![llength [get_cells -quiet $line.*]]} {
    error "wrapper $line of $::env(WRAPPERS_FILE) holds no cell in $design"
  }
  lappend wrappers $line
}
close $file

# macro input pins by kind
set macro_pins [dict create \
  raddr_in address waddr_in address addr_in address \
  wdata_in data wmask_in data wd_in data \
  wen_in enable ren_in enable we_in enable ce_in enable]

proc base_name {name} {
  regsub {\[[0-9]+\]$} $name {}
}

proc instance_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  get_full_name [get_property $pin instance]
}

proc wrapper_of {name} {
  foreach wrapper $::wrappers {
    if {[string first $wrapper. $name] == 0} {
      return $wrapper
    }
  }
  return ""
}

# the clock pin that launches from a register output
proc launch_pin {pin} {
  if {[get_property $pin is_port]} {
    return $pin
  }
  foreach other [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return $pin
}

# the worst hold path through each buffer's output over all scenes; scenes within 0.05 ps of it at the same
# endpoint are kept with it. Each search frees the paths of the one before, so only names and slacks are kept
# and the worst scene is searched again for its path.
proc worst_path {output scene} {
  set worst ""
  foreach path_end [find_timing_paths -through $output -path_delay min -scenes $scene -group_path_count 1 \
      -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

set paths [dict create]
set tree_pins [dict create]
foreach name $buffers {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set fanout [llength [get_fanout -from $output -endpoints_only]]
  set found {}
  foreach scene $scenes {
    set path_end [worst_path $output $scene]
    if {$path_end ne ""} {
      lappend found [list [get_property $path_end slack] $scene [get_full_name [get_property $path_end endpoint]]]
    }
  }
  if {![llength $found]} {
    dict set paths $name [dict create fanout $fanout]
    continue
  }
  set found [lsort -real -index 0 $found]
  lassign [lindex $found 0] slack scene end_name
  set tied {}
  foreach entry $found {
    lassign $entry other_slack other_scene other_end
    if {$other_slack <= $slack + 0.05 && $other_end eq $end_name} {
      lappend tied $other_scene
    }
  }
  set path_end [worst_path $output $scene]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]

  # delay of the hold buffers on the path: the arcs into their outputs
  set bought 0.0
  set count 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$previous ne "" && [get_property $pin direction] eq "output" &&
        [regexp {^hold[0-9]+$} [instance_of $pin]]} {
      set bought [expr {$bought + [get_property $point arrival] - [get_property $previous arrival]}]
      incr count
    }
    set previous $point
  }

  set launch [launch_pin $start]
  set capture [get_property $path_end endpoint_clock_pin]
  dict set tree_pins [get_full_name $launch] $launch
  if {$capture ne ""} {
    dict set tree_pins [get_full_name $capture] $capture
  }
  set launch_clock [get_property $path_end startpoint_clock]
  set capture_clock [get_property $path_end endpoint_clock]
  dict set paths $name [dict create fanout $fanout slack $slack scene $scene \
    modes [lsort -unique [lmap other $tied {regsub {_[^_]+$} $other {}}]] \
    worst_corners [lsort -unique [lmap other $tied {regsub {^.*_} $other {}}]] \
    start $start end $end bought $bought count $count \
    launch [get_full_name $launch] capture [expr {$capture eq "" ? "none" : [get_full_name $capture]}] \
    launch_clock [expr {$launch_clock eq "" ? "none" : [get_name $launch_clock]}] \
    capture_clock [expr {$capture_clock eq "" ? "none" : [get_name $capture_clock]}]]
}
puts "paths of [dict size $paths] buffers, [expr {[clock seconds] - $started}] s"

# a tree is named by the clock that it carries in the first functional mode that clocks it, since in shift every
# tree carries scan_clk; a partition pin at the parent stands for the partition's own tree behind it
set trees [dict create none none]
set tree_modes [concat [lsearch -all -inline -not $::env(MODES) shift] shift]
dict for {name pin} $tree_pins {
  set inst [instance_of $pin]
  if {[get_property $pin is_port] && [get_property $pin direction] eq "input"} {
    dict set trees $name port
  } elseif {$inst ne "" && [dict exists $blocks $inst] && [dict get $blocks $inst] eq "partition"} {
    dict set trees $name [expr {[get_property $pin name] eq "core_clk" ? "partition_core" : "partition_link"}]
  } else {
    dict set trees $name none
  }
}
foreach mode $tree_modes {
  set_mode ${mode}_[lindex $corners 0]
  dict for {name pin} $tree_pins {
    if {[dict get $trees $name] ne "none"} {
      continue
    }
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $clocks]} {
      dict set trees $name [join $clocks +]
    }
  }
}

# class of each endpoint, at the partition with its own ports and at the parent with the partitions' pins
set level [expr {"partition" in [dict values $blocks] ? "parent" : "partition"}]
set rows {}
set worst [dict create]
foreach name $buffers {
  set path [dict get $paths $name]
  if {![dict exists $path slack]} {
    lappend rows [list $name none unclassed none none {} {} "no hold path" none none none none none 0 \
      [dict get $path fanout]]
    continue
  }
  dict with path {}
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_inst [instance_of $start]
  set end_inst [instance_of $end]
  set end_port [get_property $end name]
  set kind [expr {$end_inst ne "" && [dict exists $blocks $end_inst] ? [dict get $blocks $end_inst] : ""}]
  set start_kind [expr {$start_inst ne "" && [dict exists $blocks $start_inst] ? [dict get $blocks $start_inst] : ""}]
  set launch_tree [dict get $trees $launch]
  set capture_tree [dict get $trees $capture]
  set start_port [get_property $start is_port]
  set scan_path [expr {
    ($start_port && [string match scan_in* $start_name]) ||
    ([get_property $end is_port] && [string match scan_out* $end_name]) ||
    ($kind eq "partition" && [string match scan_in* $end_port])}]
  set detail ""
  if {$end_port eq "SI" || ("shift" in $modes && $scan_path)} {
    set class scan
    set detail [expr {$end_port eq "SI" ? "SI" : [base_name [expr {$kind eq "partition" ? $end_port : $end_name}]]}]
  } elseif {$kind eq "partition"} {
    set class [expr {[string match phy_rx_* $end_port] ? "phy" : "core_pins"}]
    set detail [base_name $end_port]
  } elseif {$kind eq "macro"} {
    set pin_kind [expr {[dict exists $macro_pins [base_name $end_port]] ? [dict get $macro_pins [base_name $end_port]] : ""}]
    set class [expr {$pin_kind eq "" ? "unclassed" : "macro_$pin_kind"}]
    set detail "[get_property [get_cells $end_inst] ref_name] [base_name $end_port]"
  } elseif {[wrapper_of $end_inst] ne "" && [wrapper_of $end_inst] ne [wrapper_of $start_inst]} {
    set class synchronizer
    set detail [wrapper_of $end_inst]
  } elseif {[get_property $end is_port]} {
    set class output_port
    set detail [base_name $end_name]
  } elseif {$start_port && [string match phy_rx_* $start_name]} {
    set class phy
    set detail [base_name $start_name]
  } elseif {$start_port} {
    set class [expr {$level eq "partition" ? "core_pins" : "input_port"}]
    set detail [base_name $start_name]
  } elseif {$launch_tree ne "none" && $capture_tree ne "none"} {
    set class [expr {$launch_tree eq $capture_tree ? "domain" : "crossing"}]
    if {[wrapper_of $end_inst] ne ""} {
      set detail "synchronizer stages"
    } elseif {$start_kind ne ""} {
      set detail "from $start_kind"
    }
  } else {
    set class unclassed
    set detail "trees $launch_tree $capture_tree"
  }

  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $name $scene $end_name]
  }
  lappend rows [list $name $end_name $class [join $modes +] [join $worst_corners +] [format %.2f $slack] \
    [format %.2f $bought] $detail $start_name $launch_clock $capture_clock $launch_tree $capture_tree $count $fanout]
}

set file [open $::env(CAUSES_CSV) w]
puts $file "buffer,endpoint,class,mode,corner,slack_ps,bought_ps,detail,startpoint,launch_clock,capture_clock,launch_tree,capture_tree,path_buffers,fanout_endpoints"
foreach row $rows {
  foreach field $row {
    if {[string first , $field] >= 0} {
      error "field '$field' of [lindex $row 0] holds a comma"
    }
  }
  puts $file [join $row ,]
}
close $file
if {[llength $rows] != [llength $buffers]} {
  error "[llength $rows] rows for [llength $buffers] hold buffers"
}
puts "wrote [llength $rows] rows to $::env(CAUSES_CSV), [expr {[clock seconds] - $started}] s"

# the path of the least margin in each class
set file [open $::env(CAUSES_PATHS) w]
close $file
dict for {class entry} $worst {
  lassign $entry slack name scene end_name
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set file [open $::env(CAUSES_PATHS) a]
  puts $file "class $class buffer $name scene $scene slack_ps [format %.2f $slack]"
  close $file
  report_checks -path_delay min -through $output -to [list $end_name] -scenes $scene -group_path_count 1 \
    -format full_clock_expanded -digits 2 >> $::env(CAUSES_PATHS)
}
